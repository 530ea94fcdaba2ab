UNIT_CORE_BUILD := build/unit_core
UNIT_CORE_RTL := rtl/dspc_pkg.sv rtl/lib/dspc_clock_gate.sv $(sort $(wildcard rtl/core/*.sv))
UNIT_CORE_BENCH := $(sort $(wildcard models/cells/*.sv)) tests/unit/core/core_tb.sv
UNIT_CORE_WIDTHS := 32 16

.PHONY: unit-core unit-core-four-state unit-core-lint unit-core-synth

unit-core: $(foreach width,$(UNIT_CORE_WIDTHS),$(UNIT_CORE_BUILD)/mul$(width)/core_tb) $(UNIT_CORE_BUILD)/cases/list.txt
	python3 tests/unit/core/run.py --cases $(UNIT_CORE_BUILD)/cases $(foreach width,$(UNIT_CORE_WIDTHS),$(UNIT_CORE_BUILD)/mul$(width)/core_tb)

$(UNIT_CORE_BUILD)/cases/list.txt: tests/unit/core/cases.py tests/unit/core/rv32.py model/rv32asm.py
	python3 tests/unit/core/cases.py $(UNIT_CORE_BUILD)/cases

$(UNIT_CORE_BUILD)/mul%/core_tb: $(UNIT_CORE_RTL) $(UNIT_CORE_BENCH)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -GMUL_WIDTH=$* \
		--top-module core_tb -Mdir $(UNIT_CORE_BUILD)/mul$* -o core_tb $(UNIT_CORE_RTL) $(UNIT_CORE_BENCH)

# the same cases in four states, to find unknown controls after reset
unit-core-four-state: $(UNIT_CORE_BUILD)/icarus/mul32.vvp $(UNIT_CORE_BUILD)/icarus/mul16.vvp $(UNIT_CORE_BUILD)/cases/list.txt
	python3 tests/unit/core/run.py --cases $(UNIT_CORE_BUILD)/cases $(filter %.vvp,$^)

$(UNIT_CORE_BUILD)/icarus/mul%.vvp: $(UNIT_CORE_RTL) $(UNIT_CORE_BENCH)
	mkdir -p $(UNIT_CORE_BUILD)/icarus
	iverilog -g2012 -Pcore_tb.MUL_WIDTH=$* -s core_tb -o $@ $(UNIT_CORE_RTL) $(UNIT_CORE_BENCH) 2>&1 | { grep -v 'sorry: constant selects' || true; }

unit-core-lint:
	for width in $(UNIT_CORE_WIDTHS); do \
		verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -GMUL_WIDTH=$$width \
			--top-module dspc_core $(UNIT_CORE_RTL) $(sort $(wildcard models/cells/*.sv)) || exit 1; \
	done

unit-core-synth:
	mkdir -p $(UNIT_CORE_BUILD)/synth
	for width in $(UNIT_CORE_WIDTHS); do \
		yosys -q -l $(UNIT_CORE_BUILD)/synth/mul$$width.log -p "read_verilog tests/unit/core/icg_blackbox.v; \
			read_slang -Irtl $(UNIT_CORE_RTL) --top dspc_core -G MUL_WIDTH=$$width; \
			synth -top dspc_core; check -assert" -p 'select -assert-none t:$$_DLATCH*; stat' || exit 1; \
		awk '/cells$$/ {count = $$1} END {print "mul'$$width' cells", count}' $(UNIT_CORE_BUILD)/synth/mul$$width.log; \
	done
