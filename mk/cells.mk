# standard cells of both levels by the step that added them
CELLS_REPORT := build/cells_by_class.txt

.PHONY: cells-by-class
cells-by-class:
	@mkdir -p $(dir $(CELLS_REPORT))
	@rm -f $(CELLS_REPORT)
	python3 scripts/cell_classes.py --level tile --synth build/tile/synth.v --def build/tile/final.def > $(CELLS_REPORT).part
	python3 scripts/cell_classes.py --level cluster --synth build/cluster/synth.v --def build/cluster/final.def \
	  --lef $(TILE_LEF) >> $(CELLS_REPORT).part
	mv $(CELLS_REPORT).part $(CELLS_REPORT)

# goals on the cells that do no logic
# Half of release 1.1's hold buffers at each level (2,696 in the tile, 11,228 in the spine). The tile
# keeps to its 1,409 repeaters. The spine may add one repeater for each of the 8,187 nets into or
# over the tiles that the router's repair buffers when it is applied whole. Hold delay cells count
# as hold buffers.
TILE_CELL_GOALS := --at-most "hold buffers=1348" --at-most "repeaters=1409"
CLUSTER_CELL_GOALS := --at-most "hold buffers=5614" --at-most "repeaters=20058"
CELLS_GOALS_REPORT := build/cells_goals.txt

.PHONY: cells-goals
cells-goals: build/tile/final.def build/cluster/final.def $(TILE_LEF)
	@mkdir -p $(dir $(CELLS_GOALS_REPORT))
	@rm -f $(CELLS_GOALS_REPORT)
	python3 scripts/cell_classes.py --level tile --synth build/tile/synth.v --def build/tile/final.def \
	  $(TILE_CELL_GOALS) > $(CELLS_GOALS_REPORT).tile; status=$$?; \
	python3 scripts/cell_classes.py --level cluster --synth build/cluster/synth.v --def build/cluster/final.def \
	  --lef $(TILE_LEF) $(CLUSTER_CELL_GOALS) > $(CELLS_GOALS_REPORT).cluster || status=1; \
	cat $(CELLS_GOALS_REPORT).tile $(CELLS_GOALS_REPORT).cluster > $(CELLS_GOALS_REPORT); \
	rm -f $(CELLS_GOALS_REPORT).tile $(CELLS_GOALS_REPORT).cluster; \
	sed -n '/^goal/,/^$$/p' $(CELLS_GOALS_REPORT); exit $$status
