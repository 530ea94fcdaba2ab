CHECKS_BUILD := build/checks

# sign-off's own netlists and parasitics of each level
FLAT_TILE := build/signoff/tile
FLAT_CLUSTER := build/signoff/cluster
FLAT_TILE_NETLIST ?= $(FLAT_TILE)/layout/final.v
FLAT_CLUSTER_NETLIST ?= $(FLAT_CLUSTER)/layout/final.v
FLAT_TILE_PARASITICS ?= $(FLAT_TILE)/parasitics
FLAT_CLUSTER_PARASITICS ?= $(FLAT_CLUSTER)/parasitics

# one session a mode, corner and, in func, the side that every switch selects
FLAT_SESSIONS := $(foreach corner,SS FF,$(foreach side,north south spine outer,func_$(corner)_$(side)) shift_$(corner))

.PHONY: flat-timing ir-sum targets

flat-timing:
	@mkdir -p $(CHECKS_BUILD)/flat
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  read mode corner side <<< "$${session//_/ }"; \
	  rm -rf $(CHECKS_BUILD)/flat/$$session; mkdir -p $(CHECKS_BUILD)/flat/$$session; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_DIRECTION=$$side FLAT_OUT=$(CHECKS_BUILD)/flat/$$session \
	  FLAT_SDC=constraints/cluster_$$mode.sdc TILE_BUDGETS=constraints/tile_func.sdc FLAT_LIBERTY=$(CHECKS_BUILD)/liberty \
	  TILE_NETLIST=$(FLAT_TILE_NETLIST) CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) \
	  TILE_SPEF=$(FLAT_TILE_PARASITICS)/$$corner.spef CLUSTER_SPEF=$(FLAT_CLUSTER_PARASITICS)/$$corner.spef \
	  $(call layout,$(CHECKS_BUILD)/flat/$$session/session.log,scripts/flat_timing.tcl) || status=1; \
	  printf '%-16s %s\n' $$session "$$(grep '^FLAT TIMING' $(CHECKS_BUILD)/flat/$$session/session.log || tail -1 $(CHECKS_BUILD)/flat/$$session/session.log)"; \
	done; \
	FLAT_SUMMARY=$(CHECKS_BUILD)/flat FLAT_SESSIONS="$(FLAT_SESSIONS)" tclsh scripts/flat_timing.tcl || status=1; \
	exit $$status

ir-sum:
	python3 scripts/ir_sum.py --tile-report $(FLAT_TILE)/report.json --cluster-report $(FLAT_CLUSTER)/report.json

targets: build/tile/final.def build/tile/floorplan.odb build/cluster/final.def build/cluster/final.v build/tile/views/dspc_tile.lef
	python3 scripts/check_targets.py --tile-def build/tile/final.def --tile-floorplan-def build/tile/floorplan.def \
	  --cluster-def build/cluster/final.def --cluster-netlist build/cluster/final.v \
	  --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_PARASITICS)/CORNER.spef \
	  --tile-sdc constraints/tile_func.sdc --tile-lef build/tile/views/dspc_tile.lef \
	  --timer "$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit" --out $(CHECKS_BUILD)/targets
