# feed points of the cluster's grid under the chip's bumps
# The bump columns stand at a fixed phase in x, since the cluster is four pitches wide; the phase in y
# moves from row to row by the height of the chip's channel. signoff/cluster_feed_points.toml holds
# the hand-off phase and signoff/cluster_feed_points-yD.toml the bumps moved D um in y, at each of
# the phases that the survey names as bounding the drop: for each rail, the feed points that leave
# some point farthest from its nearest one in the south edge strip, in the north edge strip and on
# the tiles' mid-height rows, along which each tile's current enters.
FEED_POINTS = python3 scripts/feed_points.py --def build/cluster/floorplan.def
FEED_POINTS_SURVEY = $(FEED_POINTS) --survey --macro dspc_tile=$$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1x\2/p' build/tile/views/dspc_tile.lef)
IR_PHASES := 8.08 10.58 13.08 15.58 33.08 35.58 38.08 40.58
FEED_POINTS_BUILD := build/checks/feed_points

.PHONY: feed-points feed-points-check cluster-ir-phases

# writes the committed feed point files and the survey
feed-points: build/cluster/floorplan.odb build/tile/views.odb
	@mkdir -p $(FEED_POINTS_BUILD)
	$(FEED_POINTS) --out signoff/cluster_feed_points.toml
	for phase in $(IR_PHASES); do $(FEED_POINTS) --shift-y $$phase --out signoff/cluster_feed_points-y$$phase.toml || exit 1; done
	$(FEED_POINTS_SURVEY) | tee $(FEED_POINTS_BUILD)/survey.txt

# the committed feed point files are those of the built grid, and their phases are the survey's
feed-points-check: build/cluster/floorplan.odb build/tile/views.odb
	@mkdir -p $(FEED_POINTS_BUILD)
	@status=0; \
	$(FEED_POINTS) --out $(FEED_POINTS_BUILD)/cluster_feed_points.toml || status=1; \
	cmp -s $(FEED_POINTS_BUILD)/cluster_feed_points.toml signoff/cluster_feed_points.toml || \
	  { echo "signoff/cluster_feed_points.toml differs from the grid's feed points"; status=1; }; \
	for phase in $(IR_PHASES); do \
	  $(FEED_POINTS) --shift-y $$phase --out $(FEED_POINTS_BUILD)/cluster_feed_points-y$$phase.toml || status=1; \
	  cmp -s $(FEED_POINTS_BUILD)/cluster_feed_points-y$$phase.toml signoff/cluster_feed_points-y$$phase.toml || \
	    { echo "signoff/cluster_feed_points-y$$phase.toml differs from the grid's feed points"; status=1; }; \
	done; \
	$(FEED_POINTS_SURVEY) > $(FEED_POINTS_BUILD)/survey.txt || status=1; \
	surveyed=$$(sed -n 's/^bounding phases: //p' $(FEED_POINTS_BUILD)/survey.txt | grep -o '[0-9.]* um' | tr -d ' um' | sort -u | xargs); \
	wanted=$$(echo $(IR_PHASES) | tr ' ' '\n' | sort -u | xargs); \
	if [ "$$surveyed" != "$$wanted" ]; then echo "the survey's bounding phases ($$surveyed) are not IR_PHASES ($$wanted)"; status=1; fi; \
	if [ $$status = 0 ]; then echo "FEED POINTS PASS: hand-off phase and $(words $(IR_PHASES)) bounding phases current"; \
	else echo "FEED POINTS FAIL"; fi; exit $$status

# the grid, power and drop checks of sign-off at each bounding phase, each on its own folder and all
# side by side on one core each, then the sum with the tile's drop
cluster-ir-phases: build/cluster/final.def build/cluster/final.gds build/cluster/synth.v
	@mkdir -p build/signoff
	@status=0; pids=""; for phase in $(IR_PHASES); do \
	  signoff run signoff/cluster.toml -D phase=-y$$phase --only grid,power,ir -j 1 --out build/signoff/cluster-y$$phase \
	    > build/signoff/cluster-y$$phase.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for phase in $(IR_PHASES); do \
	  cat build/signoff/cluster-y$$phase.log; \
	  python3 scripts/ir_sum.py --tile-report $(FLAT_TILE)/report.json --cluster-report build/signoff/cluster-y$$phase/report.json || status=1; \
	done; exit $$status
