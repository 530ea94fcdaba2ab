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
tile_place_SCRIPTS := flow/tile/place.tcl flow/tile/scan_stitch.tcl
tile_views_SCRIPTS := flow/tile/views.tcl

$(eval $(call level_synthesis,tile))
$(eval $(call layout_stage,tile,floorplan,build/tile/synth.v))
$(eval $(call layout_stage,tile,grid,build/tile/floorplan.odb))
$(eval $(call layout_stage,tile,place,build/tile/grid.odb))

# views, one session a corner, the slow one last with the abstract
build/tile/views.odb: build/tile/stamps/views
	for corner in FF TT SS; do \
	  CORNERS=$$corner LEVEL=tile LEVEL_TOP=$(tile_TOP) LEVEL_SDC=$(tile_SDC) BUILD=build/tile \
	  $(call layout,build/tile/views_$$corner.log,flow/tile/views.tcl) || exit 1; \
	done

$(eval $(call content_stamp,build/tile/stamps/views,build/tile/place.odb $(tile_SDC) $(COMMON_SCRIPTS) $(tile_views_SCRIPTS),))

build/tile/placed.png: build/tile/place.odb flow/common/picture.tcl
	LAYOUT_DEF=build/tile/place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -gui -exit flow/common/picture.tcl > build/tile/picture.log 2>&1

build/tile/placed_small.png: build/tile/place.odb flow/common/picture.tcl
	LAYOUT_DEF=build/tile/place.def PICTURE=$@ PICTURE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -gui -exit flow/common/picture.tcl > build/tile/picture_small.log 2>&1

.PHONY: all tile-synth tile-floorplan tile-grid tile-place tile-views tile-picture tile-early tile-targets tile-prove
all: tile-views
tile-synth: build/tile/synth.v
tile-floorplan: build/tile/floorplan.odb
tile-grid: build/tile/grid.odb
tile-place: build/tile/place.odb
tile-views: build/tile/views.odb
tile-picture: build/tile/placed.png build/tile/placed_small.png

tile-early: build/tile/place.odb
	signoff run signoff/tile.toml --early build/tile/place.def

tile_CLOCKS := clk $(foreach side,north south spine outer,$(foreach network,1 2,$(side)_net$(network)_rx_clk))

tile-prove: build/tile/place.odb
	mkdir -p build/tile/prove
	$(call prove,build/tile/prove,$(tile_TOP),build/tile/place.v,build/tile/stages,$(tile_CLOCKS),$(tile_RTL))

tile-targets: build/tile/place.odb
	python3 scripts/check_floorplan.py --level tile --def build/tile/place.def \
	  --floorplan-def build/tile/floorplan.def --netlist build/tile/place.v --flow flow/tile

# continuous integration
.PHONY: ci tile-function cluster-function
tile-function:
	signoff run signoff/tile.toml --only lock,design,bench

cluster-function:
	signoff run signoff/cluster.toml --only lock,design,bench

CI_TARGETS := tile-function cluster-function tile-place tile-early tile-targets tile-prove cluster-early

# every check runs, and any failure fails the run
ci:
	@status=0; for target in $(CI_TARGETS); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

-include $(filter-out mk/flow.mk,$(wildcard mk/*.mk))
-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
