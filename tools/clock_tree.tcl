# tree builder options that OpenROAD's clock_tree_synthesis does not take
# The skew bound keeps the builder from spending skew on timing. The cluster's
# gates are not cloned, so each divider stays one clock gate beside its tile.
set clock_tree_options(tile) {-max_skew 25}
set clock_tree_options(cluster) {-max_skew 30 -no_gate_clones}
