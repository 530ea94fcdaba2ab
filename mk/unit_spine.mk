UNIT_SPINE_BUILD := build/unit_spine
UNIT_SPINE_LIB := rtl/dspc_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
UNIT_SPINE_LINK := rtl/tile/dspc_link_rx.sv rtl/tile/dspc_link_tx.sv rtl/tile/dspc_reset_ctrl.sv
UNIT_SPINE_RTL := $(sort $(wildcard rtl/spine/*.sv))
UNIT_SPINE_MODELS := $(sort $(wildcard models/*.sv)) $(sort $(wildcard models/cells/*.sv))
UNIT_SPINE_BENCH := tests/unit/spine/spine_bench_pkg.sv tests/unit/spine/link_model.sv
UNIT_SPINE_VERILATOR := verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style
UNIT_SPINE_PASSED := grep -q '^[1-9][0-9]* passed, 0 failed$$'

.PHONY: unit-spine unit-spine-lint unit-spine-synth

# the first bench runs the spine against behavioural tiles, the second against the real tile
unit-spine: $(UNIT_SPINE_BUILD)/model/tb_spine $(UNIT_SPINE_BUILD)/real/tb_spine
	$(UNIT_SPINE_BUILD)/model/tb_spine | tee $(UNIT_SPINE_BUILD)/model.log
	$(UNIT_SPINE_PASSED) $(UNIT_SPINE_BUILD)/model.log
	$(UNIT_SPINE_BUILD)/real/tb_spine | tee $(UNIT_SPINE_BUILD)/real.log
	$(UNIT_SPINE_PASSED) $(UNIT_SPINE_BUILD)/real.log

$(UNIT_SPINE_BUILD)/model/tb_spine: $(UNIT_SPINE_LIB) $(UNIT_SPINE_LINK) $(UNIT_SPINE_RTL) $(UNIT_SPINE_BENCH) \
		tests/unit/spine/tile_model.sv tests/unit/spine/tb_spine.sv
	@mkdir -p $(@D)
	$(UNIT_SPINE_VERILATOR) --top-module tb_spine -Mdir $(@D) -o tb_spine $(UNIT_SPINE_MODELS) $^

$(UNIT_SPINE_BUILD)/real/tb_spine: $(UNIT_SPINE_LIB) $(sort $(wildcard rtl/core/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
		$(UNIT_SPINE_RTL) $(UNIT_SPINE_BENCH) tests/unit/spine/tb_spine.sv
	@mkdir -p $(@D)
	$(UNIT_SPINE_VERILATOR) +define+REAL_TILE --top-module tb_spine -Mdir $(@D) -o tb_spine $(UNIT_SPINE_MODELS) $^

unit-spine-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME --top-module dspc_cluster \
		$(UNIT_SPINE_LIB) $(sort $(wildcard rtl/core/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) $(UNIT_SPINE_RTL) $(UNIT_SPINE_MODELS)

UNIT_SPINE_BLACKBOXES := $(foreach module,dspc_tile fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64 fakeram7_256x32 ICGx1_ASAP7_75t_R INVx1_ASAP7_75t_R AO22x2_ASAP7_75t_R,--blackboxed-module $(module))

# the tile, the macros and the clock-gate cell are black boxes, and the check fails on a latch or a multiply driven net

unit-spine-synth:
	mkdir -p $(UNIT_SPINE_BUILD)/synth
	yosys -q -l $(UNIT_SPINE_BUILD)/synth/spine.log \
		-p "read_slang --top dspc_cluster $(UNIT_SPINE_BLACKBOXES) $(UNIT_SPINE_LIB) $(sort $(wildcard rtl/core/*.sv)) \
			$(sort $(wildcard rtl/tile/*.sv)) $(UNIT_SPINE_RTL) $(UNIT_SPINE_MODELS); \
			synth -top dspc_cluster -flatten; check -assert" \
		-p 'select -assert-none t:$$_DLATCH* t:$$_SR*; stat'
	awk '/cells$$/ {count = $$1} END {print "spine cells", count}' $(UNIT_SPINE_BUILD)/synth/spine.log
