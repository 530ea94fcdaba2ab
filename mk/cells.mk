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
