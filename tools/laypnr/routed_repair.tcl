# laypnr's repair on extracted wires
# Each round repairs, routes the changed nets again and extracts; a round that loses is undone.
repair_routed_timing -rounds $route_rounds -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $env(RCX_FILE)] \
  -hold_args [list -hold_missed_only -max_buffer_percent $hold_buffer_percent] -route_args [list -output_drc $drc]
