# Narrowed clock trunks
# Where other wires crowd it, the router narrows a trunk to the default width
# for longer than the access piece at a pin. Each such trunk is routed anew
# together with the nets beside the narrowed piece, which then find their way
# around it, for up to ROUNDS rounds. LEF_FILES are the technology LEF and
# the cells', CLOCKS the clock ports and PARTITIONS the hardened masters that
# the trunks reach. ROUTE is a command prefix that routes in detail, given the
# router's report path. Returns whether any trunk was rerouted.
#
# A trunk that comes out narrowed again on the same track needs more than a
# reroute: from the second round on, each narrowed piece away from the net's
# own pins is blocked on its layer, 1 um all round, while that round routes,
# and opened again after. In release 1.5's top a level-6 trunk ran 278 um at
# the default width on Metal4 in the die's west margin, round after round.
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
      {*}$trunk_clocks {*}$trunk_partitions --boxes $reports/trunks_${label}_$round.boxes]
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
    set blocks {}
    if {$round > 1} {
      set blocks [block_narrowed_pieces $reports/trunks_${label}_$round.boxes 1.0]
      puts "trunks, $label, round $round: [llength $blocks] narrowed pieces blocked while it routes"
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
    foreach obstruction $blocks {
      odb::dbObstruction_destroy $obstruction
    }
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

# Obstructions over the narrowed pieces listed in BOXES (net layer x1 y1 x2
# y2, um), each grown by MARGIN um, except where a piece comes within MARGIN
# of one of its own net's pins, whose access must stay open. Returns them.
proc block_narrowed_pieces {boxes margin} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set grow [expr {round($margin * $dbu)}]
  set made {}
  set channel [open $boxes]
  while {[gets $channel line] >= 0} {
    lassign $line name layer_name x1 y1 x2 y2
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set box [lmap value [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]] {
      expr {round($value * $dbu)}
    }]
    lassign $box left bottom right top
    set pin_boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend pin_boxes [$bpin getBBox]
      }
    }
    set at_pin 0
    foreach pin $pin_boxes {
      if {[$pin xMin] <= $right + $grow && [$pin xMax] >= $left - $grow
          && [$pin yMin] <= $top + $grow && [$pin yMax] >= $bottom - $grow} {
        set at_pin 1
        break
      }
    }
    if {$at_pin} continue
    lappend made [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [expr {$left - $grow}] [expr {$bottom - $grow}] [expr {$right + $grow}] [expr {$top + $grow}]]
  }
  close $channel
  return $made
}
