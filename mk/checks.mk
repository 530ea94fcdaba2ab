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

# the scan checks on bad inputs: the tracer's cases, and a placed tile with one scan flop made plain
.PHONY: scan-cases
scan-cases: build/tile/place.odb
	python3 tests/scan/test_scan_chains.py
	@mkdir -p $(CHECKS_BUILD)/scan_cases
	awk '/^COMPONENTS/ {inside = 1} inside && !done && / SDFHx[0-9]_ASAP7_75t_[A-Z]+ / {sub(/ SDFHx[0-9]_ASAP7_75t_/, " DFFHQNx1_ASAP7_75t_"); done = 1} {print}' \
	  build/tile/place.def > $(CHECKS_BUILD)/scan_cases/plain_flop.def
	@if python3 scripts/check_floorplan.py --level tile --def $(CHECKS_BUILD)/scan_cases/plain_flop.def \
	    --floorplan-def build/tile/floorplan.def --netlist build/tile/place.v --flow flow/tile > $(CHECKS_BUILD)/scan_cases/plain_flop.log 2>&1; then \
	  echo "scan_cases: a tile with a plain flop passed"; exit 1; \
	elif ! grep -q '^FAIL  no flop without scan but the write pointers (1 others' $(CHECKS_BUILD)/scan_cases/plain_flop.log; then \
	  echo "scan_cases: the plain flop case failed for another reason"; cat $(CHECKS_BUILD)/scan_cases/plain_flop.log; exit 1; \
	else echo "scan_cases: fails as it should: $$(grep -m1 '^FAIL  no flop' $(CHECKS_BUILD)/scan_cases/plain_flop.log)"; fi
