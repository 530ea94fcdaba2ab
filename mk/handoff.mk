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

.PHONY: pin-map pin-map-check
pin-map: $(PIN_MAP_DEF)
	$(PIN_MAP) --def $< --out doc/cluster_pin_map.csv

# the hand-off's pin map is the committed one
pin-map-check: $(HANDOFF)/cluster/$(cluster_TOP)_pins.csv
	@if cmp -s $< doc/cluster_pin_map.csv; then echo "PIN MAP PASS: $< equals doc/cluster_pin_map.csv"; \
	else diff $< doc/cluster_pin_map.csv | head -20; echo "PIN MAP FAIL: $< differs from doc/cluster_pin_map.csv"; exit 1; fi

# drop-in check: copies beside each other with no gap and above each other with the chip's channel
# between them, at the least and greatest channel heights that the check derives; the links, bus and
# full loops closed with the channel's wire, and the drop at every bump phase against the shares
DROP_IN_SEGMENTS = $(foreach session,$(filter func_%,$(FLAT_SESSIONS)),$(CHECKS_BUILD)/flat/$(session)/edge_segments.tsv)
DROP_IN_IR_REPORTS = $(FLAT_CLUSTER)/report.json $(foreach phase,$(IR_PHASES),build/signoff/cluster-y$(phase)/report.json)
DROP_IN = python3 scripts/drop_in.py --tracks $(KIT_DIR)/openRoad/make_tracks.tcl --rc $(KIT_DIR)/setRC.tcl \
  --limits signoff/cluster.limits.toml --tile-limits signoff/tile.limits.toml
cluster_VIEWS := $(addprefix $(HANDOFF)/cluster/$(cluster_TOP),.lef _SS.lib _TT.lib _FF.lib)

.PHONY: drop-in
drop-in: $(cluster_VIEWS) scripts/drop_in.py scripts/drop_in.tcl
	$(DROP_IN) --lef $(HANDOFF)/cluster/$(cluster_TOP).lef --liberty $(HANDOFF)/cluster/$(cluster_TOP)_CORNER.lib \
	  --channel-rows least greatest --segments $(DROP_IN_SEGMENTS) \
	  --ir-report $(DROP_IN_IR_REPORTS) --tile-report $(FLAT_TILE)/report.json \
	  --timer "$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit" --out $(HANDOFF)/drop_in

# tile port budgets against the tile's limits and constraints
.PHONY: tile-budgets
tile-budgets:
	python3 scripts/tile_budgets.py --table doc/tile_budgets.rst --config signoff/tile.toml --interface doc/interface.rst

# each check once on a bad input, where it must fail, and for the reason that the case names
# $(call expect_failure,NAME,PATTERN,COMMAND)
define expect_failure
if $(3) > $(HANDOFF)/cases/$(1).log 2>&1; then echo "$(1): passed a bad input"; status=1; \
elif ! grep -q -E '$(2)' $(HANDOFF)/cases/$(1).log; then echo "$(1): failed, but not on '$(2)'"; status=1; \
else echo "$(1): fails as it should: $$(grep -m1 -E '$(2)' $(HANDOFF)/cases/$(1).log | sed 's/^ *//')"; fi;
endef

.PHONY: handoff-cases
handoff-cases: $(cluster_VIEWS)
	@mkdir -p $(HANDOFF)/cases
	@status=0; \
	$(call expect_failure,pin_map_off_edge,off|edge,$(PIN_MAP) --def tests/cases/pin_map_off_edge.def --out $(HANDOFF)/cases/pins.csv) \
	$(call expect_failure,drop_in_shifted,misplaced: east0_net1_rx,$(DROP_IN) --lef tests/cases/drop_in_shifted.lef --geometry-only --out $(HANDOFF)/cases/drop_in_shifted) \
	$(call expect_failure,drop_in_shifted_channel,misplaced: north0_net1_tx,$(DROP_IN) --lef tests/cases/drop_in_shifted_channel.lef --geometry-only --out $(HANDOFF)/cases/drop_in_shifted_channel) \
	$(call expect_failure,drop_in_low_channel,height: a 4.860 um channel,$(DROP_IN) --lef $(HANDOFF)/cluster/$(cluster_TOP).lef --geometry-only --channel-rows 18 --out $(HANDOFF)/cases/drop_in_low_channel) \
	$(call expect_failure,drop_in_long_loop,^FAIL  24 full loops,$(DROP_IN) --lef $(HANDOFF)/cluster/$(cluster_TOP).lef --liberty $(HANDOFF)/cluster/$(cluster_TOP)_CORNER.lib \
	  --channel-rows least --segments tests/cases/drop_in_long_loop.tsv --timer "$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit" --out $(HANDOFF)/cases/drop_in_long_loop) \
	$(call expect_failure,feed_points_phases,bounding phases .* are not IR_PHASES,$(MAKE) --no-print-directory feed-points-check IR_PHASES="10.58 15.58 33.08") \
	$(call expect_failure,tile_budgets_drift,^fail 1/1 tile_func\.sdc: rst_n bound max is 1\.25 ns. the table gives 1\.3 ns,python3 scripts/tile_budgets.py --table tests/cases/tile_budgets_drift.rst --config signoff/tile.toml --interface doc/interface.rst) \
	$(call expect_failure,tile_budgets_exception,^fail 1/1 tile_func\.sdc: setup from \*_rx_clk to another \*_rx_clk is multicycle 2 on 56 clock pairs. the table gives multicycle 3,python3 scripts/tile_budgets.py --table tests/cases/tile_budgets_exception.rst --config signoff/tile.toml --interface doc/interface.rst) \
	if [ $$status = 0 ]; then echo "HANDOFF CASES PASS: every check failed on its bad input"; \
	else echo "HANDOFF CASES FAIL: a check passed a bad input or failed for another reason"; fi; exit $$status

# tile hand-off, as the tile's own target builds it
tile_HANDOFF_FILES := $(notdir $(tile_HANDOFF))

$(addprefix $(HANDOFF)/tile/,$(tile_HANDOFF_FILES)): $(HANDOFF)/tile/%: $(HANDOFF_TILE)/%
	@mkdir -p $(@D)
	cp $< $@

.PHONY: handoff cluster-views
cluster-views: $(CLUSTER_VIEWS)/done
handoff: $(addprefix $(HANDOFF)/tile/,$(tile_HANDOFF_FILES)) $(cluster_HANDOFF)
