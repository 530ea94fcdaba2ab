FOUR_STATE_BUILD ?= build/four_state
FOUR_STATE_BENCH := tests/four_state/dspc_reset_x_tb.sv
FOUR_STATE_SEEDS ?= 1 2 3 4

# a netlist run sets the netlist, the cell models and the macro models here, with -nospecify
FOUR_STATE_FILES ?= $(call json_list,design.json,files) $(sort $(wildcard models/*.sv)) $(sort $(wildcard models/cells/*.sv))
FOUR_STATE_OPTIONS ?=

.PHONY: four-state
four-state:
	@mkdir -p $(FOUR_STATE_BUILD)
	@printf '%s\n' $(FOUR_STATE_FILES) $(FOUR_STATE_BENCH) > $(FOUR_STATE_BUILD)/files.f
	@for seed in $(FOUR_STATE_SEEDS); do \
		log=$(FOUR_STATE_BUILD)/seed_$$seed.log; \
		$(SIM_TOOL) sim -f $(FOUR_STATE_BUILD)/files.f $(FOUR_STATE_OPTIONS) --top dspc_reset_x_tb \
			--seed $$seed --threads $(THREADS) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] || ! grep -q '^dspc_reset_x_tb: passed' $$log; then \
			grep -E 'error|dspc_reset_x_tb' $$log | head -30; \
			echo "four-state: seed $$seed failed (exit $$status), see $$log"; \
			exit 1; \
		fi; \
		grep '^dspc_reset_x_tb: passed' $$log | sed "s/^/seed $$seed: /"; \
	done

# the same run on the routed netlists, with the cell models that the scan shift writes
.PHONY: four-state-routed
four-state-routed: scan-shift-routed
	$(MAKE) --no-print-directory four-state FOUR_STATE_BUILD=$(FOUR_STATE_BUILD)/routed FOUR_STATE_OPTIONS=-nospecify \
	  FOUR_STATE_FILES="build/scan/cells.v $(sort $(wildcard models/fake*.sv)) build/scan/cluster/netlist/build_cluster_final.v build/scan/cluster/netlist/build_tile_final.v"
