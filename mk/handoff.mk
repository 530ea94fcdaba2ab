HANDOFF ?= build/handoff
HANDOFF_CLUSTER ?= build/cluster
HANDOFF_TILE ?= build/tile/handoff

# cluster views, one session a corner, the slow one last with the abstract
CLUSTER_VIEWS := $(HANDOFF)/views/cluster
cluster_views_SCRIPTS := flow/cluster/views.tcl flow/cluster/read.tcl

$(CLUSTER_VIEWS)/done: $(CLUSTER_VIEWS)/stamp
	for corner in FF TT SS; do \
	  CORNERS=$$corner LEVEL=cluster LEVEL_TOP=$(cluster_TOP) LEVEL_SDC=$(cluster_SDC) BUILD=$(HANDOFF_CLUSTER) VIEWS=$(CLUSTER_VIEWS) \
	  $(call layout,$(CLUSTER_VIEWS)/views_$$corner.log,flow/cluster/views.tcl) || exit 1; \
	  $(call constraint_warnings,$(CLUSTER_VIEWS)/views_$$corner.log) || exit 1; \
	done
	touch $@

$(eval $(call content_stamp,$(CLUSTER_VIEWS)/stamp,$(HANDOFF_CLUSTER)/final.odb $(HANDOFF_CLUSTER)/final.spef $(TILE_LEF) $(TILE_LIBS) $(cluster_SDC) $(COMMON_SCRIPTS) $(cluster_views_SCRIPTS),))

# cluster hand-off
cluster_HANDOFF := $(addprefix $(HANDOFF)/cluster/$(cluster_TOP),.gds .v .spef _func.sdc _shift.sdc .lef _SS.lib _TT.lib _FF.lib _pins.csv)

$(HANDOFF)/cluster/$(cluster_TOP).gds: $(HANDOFF_CLUSTER)/final.gds
$(HANDOFF)/cluster/$(cluster_TOP).v: $(HANDOFF_CLUSTER)/final.v
$(HANDOFF)/cluster/$(cluster_TOP).spef: $(HANDOFF_CLUSTER)/final.spef
$(HANDOFF)/cluster/$(cluster_TOP)_func.sdc: constraints/cluster_func.sdc
$(HANDOFF)/cluster/$(cluster_TOP)_shift.sdc: constraints/cluster_shift.sdc
$(filter %.gds %.v %.spef %.sdc,$(cluster_HANDOFF)):
	@mkdir -p $(@D)
	cp $< $@

$(filter %.lef %.lib,$(cluster_HANDOFF)): $(CLUSTER_VIEWS)/done
	@mkdir -p $(@D)
	cp $(CLUSTER_VIEWS)/$(@F) $@

# pin map
PIN_MAP = python3 scripts/pin_map.py --config signoff/cluster.toml --interface doc/interface.rst

$(HANDOFF)/cluster/$(cluster_TOP)_pins.csv: $(HANDOFF_CLUSTER)/final.def scripts/pin_map.py signoff/cluster.toml signoff/cluster.limits.toml doc/interface.rst
	@mkdir -p $(@D)
	$(PIN_MAP) --def $< --out $@

PIN_MAP_DEF ?= $(HANDOFF_CLUSTER)/final.def

.PHONY: pin-map
pin-map: $(PIN_MAP_DEF)
	$(PIN_MAP) --def $< --out doc/cluster_pin_map.csv

# drop-in check of two abutted copies, beside and above each other
# The bump phase is the hand-off's assumption, and a report of sign-off's power and ir at the worst
# phase can be named where the outline is off the bump pitch.
BUMP_PHASE := VDD=12.5 VSS=37.5
DROP_IN_IR_REPORT ?=
cluster_VIEWS := $(addprefix $(HANDOFF)/cluster/$(cluster_TOP),.lef _SS.lib _TT.lib _FF.lib)

.PHONY: drop-in
drop-in: $(cluster_VIEWS) scripts/drop_in.py scripts/drop_in.tcl signoff/cluster_feed_points.toml
	python3 scripts/drop_in.py --lef $(HANDOFF)/cluster/$(cluster_TOP).lef --liberty $(HANDOFF)/cluster/$(cluster_TOP)_CORNER.lib \
	  --tracks $(KIT_DIR)/openRoad/make_tracks.tcl --limits signoff/cluster.limits.toml \
	  --feed-points signoff/cluster_feed_points.toml --bump-phase $(BUMP_PHASE) $(if $(DROP_IN_IR_REPORT),--ir-report $(DROP_IN_IR_REPORT)) \
	  --timer "$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit" --out $(HANDOFF)/drop_in

# tile port budgets against the tile's limits and constraints
.PHONY: tile-budgets
tile-budgets:
	python3 scripts/tile_budgets.py --table doc/tile_budgets.rst --config signoff/tile.toml --interface doc/interface.rst

# each check once on a bad input, where it must fail
.PHONY: handoff-cases
handoff-cases:
	@mkdir -p $(HANDOFF)/cases
	@status=0; \
	if $(PIN_MAP) --def tests/cases/pin_map_off_edge.def --out $(HANDOFF)/cases/pins.csv; then status=1; fi; \
	if python3 scripts/drop_in.py --lef tests/cases/drop_in_shifted.lef --tracks $(KIT_DIR)/openRoad/make_tracks.tcl \
	  --limits signoff/cluster.limits.toml --feed-points signoff/cluster_feed_points.toml --bump-phase $(BUMP_PHASE) \
	  --geometry-only --out $(HANDOFF)/cases/drop_in; then status=1; fi; \
	if python3 scripts/tile_budgets.py --table tests/cases/tile_budgets_drift.rst --config signoff/tile.toml \
	  --interface doc/interface.rst; then status=1; fi; \
	if [ $$status = 0 ]; then echo "HANDOFF CASES PASS: every check failed on its bad input"; \
	else echo "HANDOFF CASES FAIL: a check passed a bad input"; fi; exit $$status

# tile hand-off, as the tile's own target builds it
tile_HANDOFF_FILES := $(notdir $(tile_HANDOFF))

$(addprefix $(HANDOFF)/tile/,$(tile_HANDOFF_FILES)): $(HANDOFF)/tile/%: $(HANDOFF_TILE)/%
	@mkdir -p $(@D)
	cp $< $@

.PHONY: handoff cluster-views
cluster-views: $(CLUSTER_VIEWS)/done
handoff: $(addprefix $(HANDOFF)/tile/,$(tile_HANDOFF_FILES)) $(cluster_HANDOFF)
