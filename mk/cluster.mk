cluster_TOP := dspc_cluster
cluster_DESIGN := design.json
cluster_SDC := constraints/cluster_func.sdc

# tile abstract
TILE_LEF ?= build/tile/views/dspc_tile.lef
TILE_LIB ?= build/tile/views/dspc_tile_SS.lib
export TILE_LEF TILE_LIB

build/tile/views/dspc_tile.lef build/tile/views/dspc_tile_SS.lib: build/tile/views.odb ;

# spine synthesis, with the tile as a black box seen through its Liberty
cluster_RTL := $(if $(wildcard $(cluster_DESIGN)),$(call json_list,$(cluster_DESIGN),files))
cluster_INC := $(if $(wildcard $(cluster_DESIGN)),$(call json_list,$(cluster_DESIGN),inc))

build/cluster/synth.v: build/cluster/stamps/synth
	@mkdir -p build/cluster
	SYNTH_TOP=$(cluster_TOP) SYNTH_FILES="$(cluster_RTL)" SYNTH_INCLUDES="$(cluster_INC)" SYNTH_PARAMETERS= \
	SYNTH_SDC=$(cluster_SDC) SYNTH_OUT=build/cluster SYNTH_BLACKBOXES=dspc_tile \
	SYNTH_LIBERTY=$(TILE_LIB) SYNTH_LEF=$(TILE_LEF) \
	$(call synthesize,build/cluster)

$(eval $(call content_stamp,build/cluster/stamps/synth,$(cluster_RTL) $(cluster_DESIGN) $(cluster_SDC) $(TILE_LIB) $(TILE_LEF) tools/synth.tcl flow/common/kit.tcl,))

# floorplan with grid and pins, then placement
cluster_floorplan_SCRIPTS := flow/cluster/floorplan.tcl flow/cluster/read.tcl flow/cluster/power.tcl flow/cluster/feed_points.tcl flow/cluster/pins.tcl
cluster_place_SCRIPTS := flow/cluster/place.tcl flow/cluster/read.tcl flow/common/checks.tcl

$(eval $(call layout_stage,cluster,floorplan,build/cluster/synth.v $(TILE_LEF) $(TILE_LIB)))
$(eval $(call layout_stage,cluster,place,build/cluster/floorplan.odb $(TILE_LEF) $(TILE_LIB)))

# layout picture
build/cluster/placed.png: build/cluster/place.odb flow/cluster/picture.tcl
	LAYOUT_DEF=build/cluster/place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -gui -exit flow/cluster/picture.tcl > build/cluster/picture.log 2>&1

# at a coarse resolution the viewer leaves the cells out, so the small picture is scaled from the large one
build/cluster/placed_small.png: build/cluster/placed.png
	convert $< -resize 365x731 -strip $@

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-picture cluster-early cluster-targets
cluster-synth: build/cluster/synth.v
cluster-floorplan: build/cluster/floorplan.odb
cluster-place: build/cluster/place.odb
cluster-picture: build/cluster/placed.png build/cluster/placed_small.png

cluster-early: build/cluster/place.odb
	signoff run signoff/cluster.toml --early build/cluster/place.def

cluster-targets: build/cluster/place.odb
	python3 scripts/check_floorplan.py --level cluster --def build/cluster/place.def \
	  --floorplan-def build/cluster/floorplan.def --flow flow/cluster
