# dpd_band closing changes on the routed layout

source flow/dpd_band/setup.tcl
foreach script [lsort [glob flow/common/*.tcl]] {
  source $script
}
source $::env(LAYOUT_HOOKS)
set stage_start [clock seconds]
set reports $build/eco
file mkdir $reports

set ::clock_tree_built 1
read_stage_corners route
set_propagated_clock [all_clocks]
free_scan_enable $scan_enable_port scan_out*
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
hold_nets_to_layers [get_nets [clock_trunk_names $clock_port $clock_gate_cells]] $clock_trunk_layers

# The routed database is kept before anything is extracted, because
# extraction drops the router's patches.
save_stage eco

# Timing on extracted wires
read_corner_parasitics $extraction_rules $reports/parasitics
report_stage_timing $reports/before
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set rules [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts [format "routed: setup %.3f ns, hold %.3f ns, %d design rule violations" $setup $hold $rules]

if {$setup >= $eco_setup_aim && $hold >= 0 && $rules == 0} {
  puts "eco: nothing to fix"
  file copy -force $reports/before/timing.txt $reports/timing.txt
} else {
  # Repair, route and extract again until timing holds
  remove_fillers
  set cells_before [llength [get_cells *]]
  unset_dont_use $hold_cells
  repair_routed_design $eco_hold_margin $eco_setup_margin $extraction_rules $route_time_limit
  set_dont_use $dont_use
  puts "eco: repair changed the cell count by [expr {[llength [get_cells *]] - $cells_before}]"
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  route_in_detail $reports/route_drc.rpt $route_time_limit
  reroute_trunks eco [list $tech_lef {*}$lefs] [list $clock_port] {} $trunk_rounds $diode_cell \
    [list apply {{limit report} { route_in_detail $report $limit }} $route_time_limit]
  check_routed_design $reports/drc.rpt
  set markers [count_drc_markers $reports/drc.rpt]
  puts "router markers: $markers"
  save_stage eco
  if {$markers} {
    error "$markers router markers left after the repair"
  }
  read_corner_parasitics $extraction_rules $reports/parasitics
  report_stage_timing $reports
}

# Clock tree on extracted wires
set srams [find_macros $sram_pattern]
set captures [macro_capture_registers $capture_pattern]
foreach finding [report_clock_tree $reports/tree.txt $srams $captures] {
  puts "clock tree out of its limits: $finding"
}
puts [format "eco: %d s, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [stage_time] [sta::worst_slack -max] [sta::worst_slack -min]]
