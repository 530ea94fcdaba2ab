cluster_TOP := dspc_cluster
cluster_DESIGN := design.json
cluster_SDC := constraints/cluster_func.sdc

# tile abstract
TILE_LEF ?= build/tile/views/dspc_tile.lef
TILE_LIB ?= build/tile/views/dspc_tile_SS.lib
export TILE_LEF TILE_LIB

build/tile/views/dspc_tile.lef build/tile/views/dspc_tile_SS.lib build/tile/views/dspc_tile_clock_SS.tcl build/tile/views/dspc_tile_clock_FF.tcl: build/tile/views.odb ;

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
cluster_floorplan_SCRIPTS := flow/cluster/floorplan.tcl flow/cluster/read.tcl flow/cluster/scan_swap.tcl flow/cluster/power.tcl flow/cluster/pins.tcl
cluster_place_SCRIPTS := tools/placement.tcl flow/cluster/place.tcl flow/cluster/read.tcl flow/cluster/scan_stitch.tcl flow/cluster/regions.tcl flow/common/checks.tcl
cluster_cts_SCRIPTS := tools/clock_tree.tcl flow/cluster/cts.tcl flow/cluster/read.tcl flow/cluster/regions.tcl
cluster_repair_SCRIPTS := tools/hold_repair.tcl flow/cluster/repair.tcl flow/cluster/receive_delay.tcl flow/cluster/read.tcl flow/cluster/regions.tcl
cluster_shift_SCRIPTS := tools/hold_repair.tcl flow/cluster/shift.tcl flow/cluster/read.tcl flow/cluster/regions.tcl constraints/cluster_shift.sdc
cluster_route_SCRIPTS := tools/hold_repair.tcl flow/cluster/route.tcl flow/cluster/read.tcl flow/cluster/regions.tcl
cluster_setup_eco_SCRIPTS := tools/setup_repair.tcl flow/cluster/setup_eco.tcl flow/cluster/read.tcl flow/cluster/regions.tcl
cluster_eco_SCRIPTS := tools/hold_repair.tcl flow/cluster/eco.tcl flow/cluster/read.tcl flow/cluster/regions.tcl constraints/cluster_shift.sdc

# the tile's views at every corner
TILE_LIBS = $(foreach corner,SS TT FF,$(subst _SS.lib,_$(corner).lib,$(TILE_LIB)))

$(eval $(call layout_stage,cluster,floorplan,build/cluster/synth.v $(TILE_LEF) $(TILE_LIB)))
$(eval $(call layout_stage,cluster,place,build/cluster/floorplan.odb $(TILE_LEF) $(TILE_LIB)))
TILE_CLOCK = $(subst _SS.lib,_clock_SS.tcl,$(TILE_LIB)) $(subst _SS.lib,_clock_FF.tcl,$(TILE_LIB))
$(eval $(call layout_stage,cluster,cts,build/cluster/place.odb $(TILE_LEF) $(TILE_LIBS) $(TILE_CLOCK)))
$(eval $(call layout_stage,cluster,repair,build/cluster/cts.odb $(TILE_LEF) $(TILE_LIBS)))
$(eval $(call layout_stage,cluster,shift,build/cluster/repair.odb $(TILE_LEF) $(TILE_LIBS)))
$(eval $(call layout_stage,cluster,route,build/cluster/shift.odb $(TILE_LEF) $(TILE_LIBS)))
$(eval $(call layout_stage,cluster,setup_eco,build/cluster/route.odb build/cluster/route_parasitics/SS.spef $(TILE_LEF) $(TILE_LIBS)))
$(eval $(call layout_stage,cluster,eco,build/cluster/setup_eco.odb build/cluster/route_parasitics/SS.spef $(TILE_LEF) $(TILE_LIBS)))

# the sign-off's own extraction of the routed layout, on which the hold ECO times
build/cluster/route_parasitics/SS.spef: build/cluster/route.odb signoff/cluster.toml
	signoff run signoff/cluster.toml --only corners,parasitics -D layout=route -j 4 \
	  --out build/cluster/route_signoff > build/cluster/route_parasitics.log 2>&1 || { cat build/cluster/route_parasitics.log; exit 1; }
	mkdir -p $(@D)
	cp build/cluster/route_signoff/parasitics/SS.spef build/cluster/route_signoff/parasitics/FF.spef $(@D)/

# timing repair from the clock tree on sees the slow and the fast corner
build/cluster/cts.odb build/cluster/repair.odb build/cluster/shift.odb build/cluster/route.odb build/cluster/setup_eco.odb build/cluster/eco.odb: export CORNERS := SS FF
build/cluster/shift.odb build/cluster/eco.odb: export SHIFT_SDC := constraints/cluster_shift.sdc

# final layout, netlist and parasitics, after the hold ECO on the routed database
build/cluster/final.odb build/cluster/final.def build/cluster/final.v build/cluster/final.spef: build/cluster/eco.odb
	cp build/cluster/eco$(suffix $@) $@

# GDS, with the tile's layout and the kit's cells
TILE_GDS ?= build/tile/final.gds

build/cluster/final.gds: build/cluster/final.def flow/cluster/gds.py $(TILE_GDS)
	python3 flow/cluster/gds.py --def $< --top $(cluster_TOP) --technology $(KIT_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(KIT_LEFS) $(KIT_DIR)/lef/fakeregfile_64x64.lef $(TILE_LEF),--lef $(lef)) \
	  $(foreach gds,$(KIT_GDS),--gds $(gds)) --block $(TILE_GDS) --allow-empty 'fake*' --out $@ > build/cluster/gds.log 2>&1

# the tile's netlist, through which the floorplan check traces the tiles' chains
TILE_NETLIST ?= build/tile/final.v

# layout picture
build/cluster/placed.png: build/cluster/place.odb flow/cluster/picture.tcl
	LAYOUT_DEF=build/cluster/place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -gui -exit flow/cluster/picture.tcl > build/cluster/picture.log 2>&1

# at a coarse resolution the viewer leaves the cells out, so the small picture is scaled from the large one
build/cluster/placed_small.png: build/cluster/placed.png
	convert $< -resize 365x731 -strip $@

build/cluster/routed.png: build/cluster/final.def flow/cluster/picture.tcl
	LAYOUT_DEF=build/cluster/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -gui -exit flow/cluster/picture.tcl > build/cluster/picture_routed.log 2>&1

doc/images/cluster_routed.png: build/cluster/routed.png
	convert $< -resize 365x731 -strip $@

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-cts cluster-repair cluster-shift cluster-route cluster-eco cluster-final cluster-picture cluster-early cluster-targets
cluster-synth: build/cluster/synth.v
cluster-floorplan: build/cluster/floorplan.odb
cluster-place: build/cluster/place.odb
cluster-cts: build/cluster/cts.odb
cluster-repair: build/cluster/repair.odb
cluster-shift: build/cluster/shift.odb
cluster-route: build/cluster/route.odb
cluster-eco: build/cluster/eco.odb
cluster-final: build/cluster/final.odb build/cluster/final.def build/cluster/final.v build/cluster/final.spef build/cluster/final.gds
cluster-picture: build/cluster/placed.png build/cluster/placed_small.png doc/images/cluster_routed.png

# the audits of both modes side by side
cluster-early: build/cluster/place.odb
	signoff run signoff/cluster.toml --early build/cluster/place.def -j 4

cluster-targets: build/cluster/place.odb $(TILE_NETLIST)
	python3 scripts/check_floorplan.py --level cluster --def build/cluster/place.def \
	  --floorplan-def build/cluster/floorplan.def --netlist build/cluster/place.v --netlist $(TILE_NETLIST) --flow flow/cluster
