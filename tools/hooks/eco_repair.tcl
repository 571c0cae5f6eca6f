# Rounds of repair on extracted routes (laypnr's own command). Hold is left alone where it is met, since
# the command otherwise pads narrow A0 endpoints that the change does not reach.
set hold_option [expr {$eco_repair_hold ? [list -hold_margin $eco_hold_margin] : [list -skip_hold]}]
repair_routed_timing -setup_margin $eco_setup_margin {*}$hold_option -skip_layers \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -droute_time_limit $eco_route_seconds]
