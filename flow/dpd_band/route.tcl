# dpd_band routing

source flow/dpd_band/setup.tcl
foreach script [lsort [glob flow/common/*.tcl]] {
  source $script
}
source $::env(LAYOUT_HOOKS)
set stage_start [clock seconds]
set reports $build/route
file mkdir $reports

set ::clock_tree_built 1
read_stage_corners clock
set_propagated_clock [all_clocks]
free_scan_enable $scan_enable_port scan_out*
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set trunks [clock_trunk_names $clock_port $clock_gate_cells]
hold_nets_to_layers [get_nets $trunks] $clock_trunk_layers
puts "clock trunks held to $clock_trunk_layers: [llength $trunks] nets"

# Input diodes
set diodes [add_input_port_diodes $diode_cell input_diode]
detailed_placement
check_placement -verbose
puts "input diodes: $diodes"

# Global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $reports/congestion.rpt
puts "global route done at [stage_time] s"
estimate_parasitics -global_routing
report_stage_timing $reports/global

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing $reports/global_repaired
puts [format "global route repaired at %d s: setup %.3f ns, hold %.3f ns" [stage_time] \
  [sta::worst_slack -max] [sta::worst_slack -min]]
if {[sta::worst_slack -max] < $worst_slack_limit} {
  save_stage route_global
  error [format "setup slack %.3f ns at global route is too far from met to route in detail" [sta::worst_slack -max]]
}

# Detailed route
route_in_detail $reports/route_drc.rpt $route_time_limit
puts "detailed route done at [stage_time] s"

# Narrowed trunks (flow/common/trunks.tcl). Release 1.5's first route left
# the clk port's net narrow for 4.62 um on Metal4 beside in_region[0]'s pin
# wires, where a Metal5 via pad of the grid sits on the pin's row.
reroute_trunks route [list $tech_lef {*}$lefs] [list $clock_port] {} $trunk_rounds $diode_cell \
  [list apply {{limit report} { route_in_detail $report $limit }} $route_time_limit]

# Antennas
set violations [check_antennas -report_file $reports/antenna.rpt]
if {$violations} {
  repair_antennas $diode_cell
  route_in_detail $reports/route_drc_antenna.rpt $route_time_limit
  set violations [check_antennas -report_file $reports/antenna.rpt]
}
puts "antenna violations: $violations"

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Reports
# The database is saved ahead of extraction, which drops the router's
# patches.
check_routed_design $reports/drc.rpt
set markers [count_drc_markers $reports/drc.rpt]
puts "router markers: $markers"
save_stage route
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage_timing $reports
puts [format "route: %d s, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [stage_time] [sta::worst_slack -max] [sta::worst_slack -min]]
if {$markers || $violations} {
  error "$markers router markers and $violations antenna violations left"
}
