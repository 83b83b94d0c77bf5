# Layout steps that take options of laypnr's own. The stage scripts in
# flow/ call these procedures by their plain names, and tools.mk names this
# file in LAYOUT_HOOKS.

# Tree with a bound on skew and on the registers' clock slew, and with no
# non-default rule of its own: the stage gives its trunks one afterwards.
proc build_clock_tree {cluster_size max_skew max_slew} {
  clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew \
    -max_slew $max_slew -apply_ndr none
}

# Routing layers for a set of nets, which both routers keep to
proc hold_nets_to_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Detailed route that stops after a time limit in seconds, with the
# markers it leaves in the report
proc route_in_detail {report time_limit} {
  detailed_route -output_drc $report -droute_time_limit $time_limit -verbose 1
}

# The router's checker alone, on the routed design
proc check_routed_design {report} {
  detailed_route -check_only -output_drc $report -verbose 0
}

# Setup, hold and design rule repair on extracted wires, routing and
# extracting again after each round
proc repair_routed_design {hold_margin setup_margin rules time_limit} {
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_time_limit $time_limit]
}
