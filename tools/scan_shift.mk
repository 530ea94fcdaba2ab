SCAN_BUILD ?= build/scan
SCAN_LEVEL ?= tile
SCAN_BENCH := tests/scan/dspc_scan_shift_tb.sv

# stitched netlists by level, the cluster with the tile netlist behind its eight instances
SCAN_TOP_tile := dspc_tile
SCAN_CHAINS_tile := 2
SCAN_NETLIST_tile ?= build/tile/place.v
SCAN_DEFINES_tile :=
SCAN_TOP_cluster := dspc_cluster
SCAN_CHAINS_cluster := 24
SCAN_NETLIST_cluster ?= build/cluster/place.v build/tile/place.v
SCAN_DEFINES_cluster := -DSCAN_CLUSTER

SCAN_TOP := $(SCAN_TOP_$(SCAN_LEVEL))
SCAN_CHAINS := $(SCAN_CHAINS_$(SCAN_LEVEL))
SCAN_NETLIST ?= $(SCAN_NETLIST_$(SCAN_LEVEL))
SCAN_RUN := $(SCAN_BUILD)/$(SCAN_LEVEL)

# the kit has models of the regular-Vt cells only, so the low and super-low Vt names are copies of them.
# Flop and latch outputs get 100 ps. In a zero-delay run a flop whose clock passes more gates than the
# data from its neighbour (behind a clock tree, for example) would take the neighbour's new value.
ASAP7_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ASAP7_CELL_FILES := $(addprefix $(ASAP7_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

$(SCAN_BUILD)/cells.v: $(ASAP7_CELL_FILES)
	@mkdir -p $(@D)
	awk '/^primitive/, /^endprimitive/' $(ASAP7_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $@.new
	for vt in R L SL; do \
		cat $(ASAP7_CELL_FILES) | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' \
			| sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
			>> $@.new || exit 1; \
	done
	mv $@.new $@

.PHONY: scan-chains scan-shift scan-chains-cases

# the tracer and the simulator read one copy, since the layout can rewrite a netlist in between
SCAN_COPIES = $(addprefix $(SCAN_RUN)/netlist/,$(subst /,_,$(SCAN_NETLIST)))

scan-chains:
	@mkdir -p $(SCAN_RUN)/netlist
	rm -f $(SCAN_RUN)/netlist/*
	for netlist in $(SCAN_NETLIST); do cp $$netlist $(SCAN_RUN)/netlist/$$(echo $$netlist | tr / _) || exit 1; done
	python3 scripts/scan_chains.py $(SCAN_COPIES) --top $(SCAN_TOP) --chains $(SCAN_CHAINS) \
		--table $(SCAN_RUN)/chains.txt --json $(SCAN_RUN)/chains.json > $(SCAN_RUN)/chains.log 2>&1 \
		|| { cat $(SCAN_RUN)/chains.log; exit 1; }
	cat $(SCAN_RUN)/chains.log

scan-shift: scan-chains $(SCAN_BUILD)/cells.v
	printf '%s\n' $(SCAN_BUILD)/cells.v $(sort $(wildcard models/*.sv)) $(SCAN_COPIES) $(SCAN_BENCH) > $(SCAN_RUN)/files.f
	$(SIM_TOOL) sim -f $(SCAN_RUN)/files.f -nospecify $(SCAN_DEFINES_$(SCAN_LEVEL)) --top dspc_scan_shift_tb \
		--threads $(THREADS) +chains=$(SCAN_RUN)/chains.txt > $(SCAN_RUN)/shift.log 2>&1 \
		|| { grep -E 'rror|dspc_scan_shift_tb' $(SCAN_RUN)/shift.log | head -30; exit 1; }
	grep '^dspc_scan_shift_tb: passed' $(SCAN_RUN)/shift.log

# the tracer on small netlists with known faults
scan-chains-cases:
	python3 tests/scan/test_scan_chains.py
