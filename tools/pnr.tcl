# the router's own commands and options, kept behind procs so that the stage scripts keep to OpenROAD's

# extraction of the routed layout with the kit's rules, as the timer reads it
proc extract_routed {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing
}

# repair on extracted wires, routing and extracting again round by round
proc repair_routed {rounds setup_margin hold_margin route_args rules} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -route_args $route_args -extract_args [list -ext_model_file $rules]
}

# opens, dead ends and loops of the routed metal
proc wiring_faults {} {
  check_wiring
}

proc placement_seed {seed} {
  list -random_seed $seed
}

proc clock_tree_targets {skew slew} {
  list -max_skew $skew -max_slew $slew
}

# a layer range for single nets, which global route and the router keep to
proc net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# A functional change: the design takes on a new netlist. Registers, macros and ports pair by name, routed nets
# that a proof shows equal to the new netlist's are kept, the rest of the new cones comes in placed near its
# connections, and gates that nothing reads any more go.
proc take_netlist {netlist top} {
  update_netlist -top $top $netlist
}

# the area that repair may spend for one percent of the period
proc repair_area_price {percent} {
  set_opt_config -area_per_period $percent
}
