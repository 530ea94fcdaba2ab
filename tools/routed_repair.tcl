# repair on extracted wires, routed and extracted again after each round
# The router's own repair_routed_timing undoes a round that loses slack or breaks a limit.
proc routed_repair {setup_margin hold_margin top_layer} {
  global kit_dir
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $kit_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
}
