UNIT_TILE_BUILD := build/unit_tile
UNIT_TILE_LIB := rtl/dspc_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
UNIT_TILE_RTL := $(UNIT_TILE_LIB) $(sort $(wildcard rtl/core/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
UNIT_TILE_MODELS := $(sort $(wildcard models/*.sv)) $(sort $(wildcard models/cells/*.sv))
UNIT_TILE_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style
UNIT_TILE_RESET_SEEDS := 1 2 3 4 5 6 7 8

.PHONY: unit-tile unit-tile-lint unit-tile-synth

unit-tile: $(UNIT_TILE_BUILD)/link/tb_link $(UNIT_TILE_BUILD)/reset/tb_reset $(UNIT_TILE_BUILD)/tile/tb_tile
	$(UNIT_TILE_BUILD)/link/tb_link | tee $(UNIT_TILE_BUILD)/link.log
	for seed in $(UNIT_TILE_RESET_SEEDS); do \
		$(UNIT_TILE_BUILD)/reset/tb_reset +verilator+rand+reset+2 +verilator+seed+$$seed || exit 1; \
	done | tee $(UNIT_TILE_BUILD)/reset.log
	$(UNIT_TILE_BUILD)/tile/tb_tile | tee $(UNIT_TILE_BUILD)/tile.log

$(UNIT_TILE_BUILD)/link/tb_link: $(UNIT_TILE_LIB) rtl/tile/dspc_link_rx.sv rtl/tile/dspc_link_tx.sv \
		tests/unit/tile/link_pair.sv tests/unit/tile/tb_link.sv
	$(UNIT_TILE_VERILATOR) --top-module tb_link -Mdir $(@D) -o tb_link $(UNIT_TILE_MODELS) $^

$(UNIT_TILE_BUILD)/reset/tb_reset: rtl/dspc_pkg.sv rtl/lib/dspc_sync.sv rtl/tile/dspc_reset_ctrl.sv tests/unit/tile/tb_reset.sv
	$(UNIT_TILE_VERILATOR) --x-initial unique --top-module tb_reset -Mdir $(@D) -o tb_reset $^

$(UNIT_TILE_BUILD)/tile/tb_tile: $(UNIT_TILE_RTL) tests/unit/tile/link_neighbour.sv tests/unit/tile/tb_tile.sv
	$(UNIT_TILE_VERILATOR) --top-module tb_tile -Mdir $(@D) -o tb_tile $(UNIT_TILE_MODELS) $^

unit-tile-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME --top-module dspc_tile $(UNIT_TILE_RTL) $(UNIT_TILE_MODELS)

# macros and the clock-gate cell are black boxes, and the check fails on a latch or a multiply driven net
unit-tile-synth:
	mkdir -p $(UNIT_TILE_BUILD)/synth
	yosys -q -l $(UNIT_TILE_BUILD)/synth/tile.log -p "read_verilog tests/unit/tile/macro_blackbox.v; \
		read_slang $(UNIT_TILE_RTL) --top dspc_tile; \
		synth -top dspc_tile -flatten; check -assert" \
		-p 'select -assert-none t:$$_DLATCH* t:$$_SR*; stat'
	yosys -q -l $(UNIT_TILE_BUILD)/synth/gateway_rx.log -p "read_verilog tests/unit/tile/macro_blackbox.v; \
		read_slang -G FLOP_STORAGE=1 -G DEPTH=16 -G F=9 $(UNIT_TILE_LIB) rtl/tile/dspc_link_rx.sv --top dspc_link_rx; \
		synth -top dspc_link_rx; check -assert" -p 'select -assert-none t:$$_DLATCH* t:$$_SR*'
	awk '/cells$$/ {count = $$1} END {print "dspc_tile cells", count}' $(UNIT_TILE_BUILD)/synth/tile.log
