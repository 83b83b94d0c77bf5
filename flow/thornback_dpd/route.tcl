# thornback_dpd routing

source flow/thornback_dpd/setup.tcl
foreach script [lsort [glob flow/common/*.tcl]] {
  source $script
}
source flow/thornback_dpd/report.tcl
set stage_start [clock seconds]
set reports $build/route
file mkdir $reports

set ::clock_tree_built 1
read_stage_corners clock
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set block [ord::get_db_block]

# The layer range of set_routing_layers leaves out the nets into partition
# pins and some below the clock gates, so each trunk net is held on its own
# where the router allows it.
set trunks [top_clock_trunks]
if {[info commands hold_net_layers] ne ""} {
  hold_net_layers $trunks $clock_trunk_layers
  puts "clock trunks held to $clock_trunk_layers: [llength $trunks] nets"
} else {
  puts "clock trunks: [llength $trunks] nets, held by the clock layer range alone"
}

# Diodes at the partitions' outputs
# The abstract carries no antenna values for the partition's drivers, so the
# top's own check cannot see a long wire from one. Each gate that such a net
# reaches gets a diode beside it, placed on the gate and legalized below.
proc add_partition_output_diodes {diode_master prefix} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $diode_master]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set diode_pin [$mterm getName]
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_cell} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set gate [$load getInst]
        if {[[$gate getMaster] isBlock] || [$gate getMaster] eq $master} continue
        set diode [odb::dbInst_create $block $master ${prefix}_$count]
        [$diode findITerm $diode_pin] connect $net
        lassign [$gate getLocation] x y
        $diode setOrient [$gate getOrient]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr count
      }
    }
  }
  global_connect
  return $count
}
set diodes [add_partition_output_diodes $diode_cell partition_output_diode]
detailed_placement
check_placement -verbose
puts "partition output diodes: $diodes"

# Global route
# Global routing stops with an error where overflow remains, so a layout
# that reaches the reports below has none.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A floorplan trial (ROUTE_TRIAL=1) ends here: it routes globally even with
# overflow, and leaves the guides and the congestion report for
# scripts/strip_demand.py, without repair or detailed routing.
if {[info exists ::env(ROUTE_TRIAL)] && $::env(ROUTE_TRIAL) eq "1"} {
  set reports $build/route_trial
  file mkdir $reports
  global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt
  write_guides $reports/$design.guide
  save_stage route_trial
  estimate_parasitics -global_routing
  report_stage_timing $reports
  puts [format "route trial: %d s, setup %.3f ns at global route" [stage_time] [sta::worst_slack -max]]
  exit
}
global_route -verbose -congestion_report_file $reports/congestion.rpt
puts "global route done at [stage_time] s"
estimate_parasitics -global_routing
report_stage_timing $reports/global

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

# Rerouting the repaired nets can send a few of them round crowded gcells,
# and such a net then misses its slew by far (4.4 ns, 2.3 ns of wire, in
# one layout of the 54% strip). They get another round of repair, up to two,
# while setup fails. A round can also detour a net that was fine: in release
# 1.5's second layout a round run for clock slews alone rerouted a data net
# 2.7 ns long after the first two had met setup, and in release 2.0 a round
# run with setup met (+0.102 ns), for six data nets over their slew by more
# than 0.2 ns, sent another net to 3.13 ns and setup to -1.678 ns. With setup
# met, slew misses are left to the closing stage's repair on extracted
# wires, and the count below only reports them.
proc data_slew_violations {} {
  set block [ord::get_db_block]
  with_output_to_variable text { report_check_types -max_slew -violators }
  set count 0
  foreach line [split $text \n] {
    if {![string match "*VIOLATED*" $line]} continue
    set iterm [$block findITerm [lindex $line 0]]
    set slack [lindex $line end-1]
    if {![string is double -strict $slack] || $slack >= -0.2} continue
    if {$iterm eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      incr count
    }
  }
  return $count
}
for {set round 1} {$round <= 2 && [sta::worst_slack -max] < 0} {incr round} {
  puts [format "global route, extra repair %d: setup %.3f ns, %d slew violations, %d on data nets" $round \
    [sta::worst_slack -max] [sta::max_slew_violation_count] [data_slew_violations]]
  global_route -start_incremental
  repair_design
  repair_timing -setup
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts [format "global route, after repair: setup %.3f ns, %d slew violations, %d on data nets" \
  [sta::worst_slack -max] [sta::max_slew_violation_count] [data_slew_violations]]
report_stage_timing $reports/global_repaired
report_top_clocks $reports/global_tree.txt
puts [format "global route repaired at %d s: setup %.3f ns, hold %.3f ns" [stage_time] \
  [sta::worst_slack -max] [sta::worst_slack -min]]
if {[sta::worst_slack -max] < $worst_slack_limit} {
  save_stage route_global
  error [format "setup slack %.3f ns at global route is too far from met to route in detail" [sta::worst_slack -max]]
}

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
puts "detailed route done at [stage_time] s"

# Antennas
set violations [check_antennas -report_file $reports/antenna.rpt]
if {$violations} {
  repair_antennas $diode_cell
  detailed_route -output_drc $reports/route_drc_antenna.rpt -droute_end_iter $route_iterations -verbose 1
  set violations [check_antennas -report_file $reports/antenna.rpt]
}
puts "antenna violations: $violations"

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Reports
drt::check_drc -output_file $reports/drc.rpt
puts "router markers: [count_drc_markers $reports/drc.rpt]"
save_stage route
read_corner_parasitics $extraction_rules $reports/parasitics
report_stage_timing $reports
report_top_clocks $reports/tree.txt
puts [format "route: %d s, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [stage_time] [sta::worst_slack -max] [sta::worst_slack -min]]
