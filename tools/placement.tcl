# global placement options that OpenROAD's global_placement does not take
# The timing-driven placement repairs the netlist on its virtual timing and keeps the last pass's
# buffers; -keep_resize_below_overflow 0 keeps none of them, and the repairs after placement buffer
# what the placed netlist needs.
set placement_options(tile) {-keep_resize_below_overflow 0}
set placement_options(cluster) {-keep_resize_below_overflow 0}
