# Narrowed clock trunks
# Where other wires crowd it, the router narrows a trunk to the default width
# for longer than the access piece at a pin. Each such trunk is routed anew
# together with the nets beside the narrowed piece, which then find their way
# around it, for up to ROUNDS rounds. LEF_FILES are the technology LEF and
# the cells', CLOCKS the clock ports and PARTITIONS the hardened masters that
# the trunks reach. ROUTE is a command prefix that routes in detail, given the
# router's report path. Returns whether any trunk was rerouted.
proc reroute_trunks {label lef_files clocks partitions rounds diode route} {
  global reports
  set block [ord::get_db_block]
  set trunk_lefs [concat {*}[lmap lef $lef_files { list --lef $lef }]]
  set trunk_clocks [concat {*}[lmap port $clocks { list --clock $port }]]
  set trunk_partitions [concat {*}[lmap cell $partitions { list --partition $cell }]]
  set rerouted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    write_def $reports/trunks_${label}_$round.def
    set found [exec python3 scripts/trunk_neighbours.py --def $reports/trunks_${label}_$round.def {*}$trunk_lefs \
      {*}$trunk_clocks {*}$trunk_partitions]
    file delete $reports/trunks_${label}_$round.def
    if {[string trim $found] eq ""} {
      puts "trunks, $label: none narrowed after round [expr {$round - 1}]"
      break
    }
    set nets {}
    foreach line [split [string trim $found] \n] {
      set names [lassign $line trunk layer run]
      puts "trunks, $label, round $round: $trunk narrowed for $run um on $layer, beside [llength $names] nets"
      lappend nets $trunk {*}$names
    }
    global_route -start_incremental
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    {*}$route $reports/route_drc_trunks_${label}_$round.rpt
    set rerouted 1
  }
  if {$rerouted} {
    if {[check_antennas -report_file $reports/antenna_trunks_$label.rpt]} {
      repair_antennas $diode
      {*}$route $reports/route_drc_trunks_${label}_antenna.rpt
    }
    global_connect
  }
  return $rerouted
}
