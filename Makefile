.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include mk/flow.mk

# tile
tile_TOP := dspc_tile
tile_DESIGN := designs/tile.json
tile_SDC := constraints/tile_func.sdc
tile_PARAMETERS :=
tile_floorplan_SCRIPTS := flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/macros.tcl flow/tile/scan_swap.tcl
tile_place_SCRIPTS := tools/placement.tcl flow/tile/place.tcl flow/tile/scan_stitch.tcl
tile_cts_SCRIPTS := tools/clock_tree.tcl tools/hold_repair.tcl flow/tile/cts.tcl
tile_route_SCRIPTS := tools/routed_repair.tcl tools/hold_repair.tcl flow/tile/route.tcl
tile_eco_SCRIPTS := tools/hold_repair.tcl flow/tile/eco.tcl constraints/tile_shift.sdc
tile_views_SCRIPTS := flow/tile/views.tcl

$(eval $(call level_synthesis,tile))
$(eval $(call layout_stage,tile,floorplan,build/tile/synth.v))
$(eval $(call layout_stage,tile,grid,build/tile/floorplan.odb))
$(eval $(call layout_stage,tile,place,build/tile/grid.odb))
$(eval $(call layout_stage,tile,cts,build/tile/place.odb))
$(eval $(call layout_stage,tile,route,build/tile/cts.odb))
$(eval $(call layout_stage,tile,eco,build/tile/route.odb build/tile/route_parasitics/SS.spef))

# timing repair from the clock tree on sees the slow and the fast corner
build/tile/cts.odb build/tile/route.odb build/tile/eco.odb: export CORNERS := SS FF
build/tile/eco.odb: export SHIFT_SDC := constraints/tile_shift.sdc

# the sign-off's own extraction of the routed tile, on which the hold ECO times
build/tile/route_parasitics/SS.spef: build/tile/route.odb signoff/tile.toml
	signoff run signoff/tile.toml --only corners,parasitics -D layout=route -j 4 \
	  --out build/tile/route_signoff > build/tile/route_parasitics.log 2>&1 || { cat build/tile/route_parasitics.log; exit 1; }
	mkdir -p $(@D)
	cp build/tile/route_signoff/parasitics/SS.spef build/tile/route_signoff/parasitics/FF.spef $(@D)/

# final layout, netlist and parasitics, after the hold ECO on the routed database
tile_FINAL := eco
build/tile/final.def: build/tile/$(tile_FINAL).odb
	cp build/tile/$(tile_FINAL).def $@

build/tile/final.v: build/tile/$(tile_FINAL).odb
	cp build/tile/$(tile_FINAL).v $@

build/tile/final.spef: build/tile/$(tile_FINAL).odb
	cp build/tile/$(tile_FINAL).spef $@

# GDS, the kit's cell layouts merged in; the memories have no layout and stay empty
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
tile_MACROS := $(call json_list,$(tile_DESIGN),macros)

build/tile/final.gds: build/tile/final.def flow/common/gds.py
	python3 flow/common/gds.py --def $< --top $(tile_TOP) --technology $(KIT_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(KIT_LEFS) $(foreach macro,$(tile_MACROS),$(KIT_DIR)/lef/$(macro).lef),--lef $(lef)) \
	  $(foreach gds,$(KIT_GDS),--gds $(gds)) --allow-empty 'fake*' --out $@ > build/tile/gds.log 2>&1

# views, one session a corner, the slow one last with the abstract
build/tile/views.odb: build/tile/stamps/views
	for corner in FF TT SS; do \
	  CORNERS=$$corner LEVEL=tile LEVEL_TOP=$(tile_TOP) LEVEL_SDC=$(tile_SDC) BUILD=build/tile \
	  $(call layout,build/tile/views_$$corner.log,flow/tile/views.tcl) || exit 1; \
	done

$(eval $(call content_stamp,build/tile/stamps/views,build/tile/$(tile_FINAL).odb $(tile_SDC) $(COMMON_SCRIPTS) $(tile_views_SCRIPTS),))

build/tile/placed.png: build/tile/place.odb flow/common/picture.tcl
	LAYOUT_DEF=build/tile/place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -gui -exit flow/common/picture.tcl > build/tile/picture.log 2>&1

build/tile/placed_small.png: build/tile/place.odb flow/common/picture.tcl
	LAYOUT_DEF=build/tile/place.def PICTURE=$@ PICTURE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -gui -exit flow/common/picture.tcl > build/tile/picture_small.log 2>&1

doc/images/tile_routed.png: build/tile/final.def flow/common/picture.tcl
	LAYOUT_DEF=build/tile/final.def PICTURE=$@ PICTURE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -gui -exit flow/common/picture.tcl > build/tile/picture_routed.log 2>&1

# hand-off views
tile_HANDOFF := $(addprefix build/tile/handoff/$(tile_TOP),.gds .lef _SS.lib _TT.lib _FF.lib .v .spef _func.sdc _shift.sdc)

build/tile/handoff/$(tile_TOP).gds: build/tile/final.gds
build/tile/handoff/$(tile_TOP).v: build/tile/final.v
build/tile/handoff/$(tile_TOP).spef: build/tile/final.spef
build/tile/handoff/$(tile_TOP)_func.sdc: constraints/tile_func.sdc
build/tile/handoff/$(tile_TOP)_shift.sdc: constraints/tile_shift.sdc
$(filter %.gds %.v %.spef %.sdc,$(tile_HANDOFF)):
	@mkdir -p $(@D)
	cp $< $@

$(filter %.lef %.lib,$(tile_HANDOFF)): build/tile/views.odb
	@mkdir -p $(@D)
	cp build/tile/views/$(@F) $@

.PHONY: all tile-synth tile-floorplan tile-grid tile-place tile-cts tile-route tile-eco tile-final tile-views tile-handoff tile-picture tile-early tile-targets tile-prove
all: handoff
tile-synth: build/tile/synth.v
tile-floorplan: build/tile/floorplan.odb
tile-grid: build/tile/grid.odb
tile-place: build/tile/place.odb
tile-cts: build/tile/cts.odb
tile-route: build/tile/route.odb
tile-eco: build/tile/eco.odb
tile-views: build/tile/views.odb
tile-final: build/tile/final.def build/tile/final.v build/tile/final.gds
tile-handoff: $(tile_HANDOFF)
tile-picture: build/tile/placed.png build/tile/placed_small.png doc/images/tile_routed.png

tile-early: build/tile/place.odb
	signoff run signoff/tile.toml --early build/tile/place.def

# whole sign-off of the tile on four cores, which takes about twenty minutes
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv instead of comparing them
SIGNOFF_FLAGS ?=

tile-signoff: build/tile/final.def build/tile/final.gds build/tile/synth.v
	signoff run signoff/tile.toml -j 4 $(SIGNOFF_FLAGS)

# every level to GDS and through sign-off, with the project's own checks
# Each step runs even when an earlier one fails, and any failure fails the target.
SIGNOFF_TARGETS := tile-signoff tile-targets scan-cases tile-prove cluster-signoff cluster-targets cells-goals feed-points-check \
  cluster-ir-phases flat-timing targets ir-sum four-state scan-shift-routed four-state-routed pin-map-check tile-budgets drop-in \
  handoff-cases

.PHONY: signoff tile-signoff cluster-signoff
signoff:
	@status=0; for target in $(SIGNOFF_TARGETS); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# scan shift through every chain of the routed netlists
.PHONY: scan-shift-routed
scan-shift-routed: build/tile/final.v build/cluster/final.v
	$(MAKE) --no-print-directory scan-shift SCAN_LEVEL=tile SCAN_NETLIST_tile=build/tile/final.v
	$(MAKE) --no-print-directory scan-shift SCAN_LEVEL=cluster SCAN_NETLIST_cluster="build/cluster/final.v build/tile/final.v"

cluster-signoff: build/cluster/final.def build/cluster/final.gds build/cluster/synth.v
	signoff run signoff/cluster.toml -j 4 $(SIGNOFF_FLAGS)

tile_CLOCKS := clk $(foreach side,north south spine outer,$(foreach network,1 2,$(side)_net$(network)_rx_clk))

tile-prove: build/tile/place.odb
	mkdir -p build/tile/prove
	$(call prove,build/tile/prove,$(tile_TOP),build/tile/place.v,build/tile/stages,$(tile_CLOCKS),$(tile_RTL))

tile-targets: build/tile/place.odb
	python3 scripts/check_floorplan.py --level tile --def build/tile/place.def \
	  --floorplan-def build/tile/floorplan.def --netlist build/tile/place.v --flow flow/tile

# continuous integration
# The function checks run beside the flow, each group on four cores, and write to folders of
# their own so that a whole sign-off's reports are kept. Once the tile is placed, the cluster's
# early constraint audit, the longest step, runs beside the tile's checks.
.PHONY: ci tile-function cluster-function
tile-function:
	signoff run signoff/tile.toml --only lock,design,bench -j 4 --out build/signoff/ci_tile

cluster-function:
	signoff run signoff/cluster.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_cluster

CI_FUNCTION_TARGETS := tile-function cluster-function unit-spine
CI_TILE_TARGETS := tile-early tile-targets scan-cases tile-prove
CI_CLUSTER_TARGETS := cluster-early

ci:
	@mkdir -p build
	@{ status=0; for target in $(CI_FUNCTION_TARGETS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	  exit $$status; } > build/ci_function.log 2>&1 & function=$$!; \
	status=0; $(MAKE) --no-print-directory tile-place || status=1; \
	{ cluster_status=0; for target in $(CI_CLUSTER_TARGETS); do $(MAKE) --no-print-directory $$target || cluster_status=1; done; \
	  exit $$cluster_status; } > build/ci_cluster.log 2>&1 & cluster=$$!; \
	for target in $(CI_TILE_TARGETS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	wait $$cluster || status=1; cat build/ci_cluster.log; \
	wait $$function || status=1; cat build/ci_function.log; exit $$status

-include $(filter-out mk/flow.mk,$(wildcard mk/*.mk))
-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
