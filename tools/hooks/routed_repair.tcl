# Rounds of repair on extracted routes (laypnr's own command); the router's time limit holds over all rounds.
# Hold is repaired only where it misses, as on the global routes.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -droute_time_limit $routed_route_seconds]
