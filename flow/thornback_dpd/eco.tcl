# thornback_dpd closing changes on the routed layout

source flow/thornback_dpd/setup.tcl
foreach script [lsort [glob flow/common/*.tcl]] {
  source $script
}
source flow/thornback_dpd/report.tcl
set stage_start [clock seconds]
set reports $build/eco
file mkdir $reports

set ::clock_tree_built 1
read_stage_corners route
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set block [ord::get_db_block]

# Sign-off's extraction read one long net's slew 1.4% above ours, so the
# closing stage holds data nets to 95% of the 0.8 ns limit.
set_max_transition 0.76 [current_design]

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

# Narrowed trunks (flow/common/trunks.tcl), routed in detail with the
# stage's iteration limit. Returns whether any was rerouted.
proc reroute_narrowed_trunks {label} {
  global tech_lef lefs clock_ports partition_cell trunk_rounds route_iterations diode_cell
  reroute_trunks $label [list $tech_lef {*}$lefs] $clock_ports [list $partition_cell] $trunk_rounds $diode_cell \
    [list apply {{iterations report} {
      detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
    }} $route_iterations]
}

# Trunks first, since rerouting one moves the clock under every repair
reroute_narrowed_trunks first

# Pins and places of a net's cells, to find the nets that an edit touched
proc net_signature {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
  }]
}

# Cells other than fillers
proc placed_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::fill_cells} {
      incr count
    }
  }
  return $count
}

proc design_rule_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}
}

# Timing on extracted wires
read_corner_parasitics $extraction_rules $reports/parasitics
shift_reset_checks
report_stage_timing $reports/before
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set rules [design_rule_violations]
set reset_slack [shift_reset_slack]
puts [format "routed: setup %.3f ns, hold %.3f ns, %d design rule violations, reset removal %.3f ns" \
  $setup $hold $rules [shift_reset_slack]]

# Partition pin chains on extracted wires
# The clock stage sized the chains on placement estimates, and routing then
# moved the pins by different amounts (0.09 to 0.17 ns in the first layout of
# the 54% strip). Each buffer of a chain in turn takes the size that brings
# the mean of its partition's registers closest to the aim, the arrival that
# puts the mean over all registers on the target.
set signatures {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set partition_aim [partition_aim_for [balanced_clock_mean $clock_nominal $clock_tolerance $chain_ratio]]
set partition_chain_slack 0.1
set chain_swaps 0
foreach name $partition_order {
  set pin [get_pins $name/$partition_clock_pin]
  # The buffers are named ${name}_clock<stage><serial>
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match ${name}_clock* [$inst getName]]} {
      lappend chain $inst
    }
  }
  if {![llength $chain]} {
    error "no clock buffer at the pin of $name"
  }
  set chain [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $chain]
  set before [expr {[partition_centre $pin slow] - $partition_aim}]
  foreach buffer $chain {
    $buffer setDoNotTouch 0
  }
  foreach round {1 2} {
    foreach buffer $chain {
      set best {}
      foreach cell $partition_clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set error [expr {[partition_centre $pin slow] - $partition_aim}]
        if {$best eq {} || abs($error) < abs([lindex $best 1])} {
          set best [list $cell $error]
        }
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    }
  }

  # A chain that its sizes leave far from the aim takes one more buffer at
  # the pin, or gives up its last one, and is sized again. In release 2.0's
  # second layout the clock stage gave chain 1 band 1 a single buffer on its
  # estimates, and on extracted wires its registers stood 0.179 ns ahead of
  # the aim, which kept the mean 0.011 ns inside the tolerance.
  set error [expr {[partition_centre $pin slow] - $partition_aim}]
  if {$error > $partition_chain_slack && [llength $chain] > 1} {
    set dropped [lindex $chain end]
    set dropped_name [$dropped getName]
    remove_buffers $dropped_name
    if {[$block findInst $dropped_name] ne "NULL"} {
      error "$dropped_name is still in the design after its removal"
    }
    set chain [lrange $chain 0 end-1]
    incr chain_swaps
    foreach buffer $chain {
      set best {}
      foreach cell $partition_clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set error [expr {[partition_centre $pin slow] - $partition_aim}]
        if {$best eq {} || abs($error) < abs([lindex $best 1])} {
          set best [list $cell $error]
        }
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    }
    puts [format "%s: buffer %s at its pin taken out" $name $dropped_name]
  }
  set error [expr {[partition_centre $pin slow] - $partition_aim}]
  if {$error < -$partition_chain_slack && [llength $chain] < $partition_clock_stages} {
    set box [[[$block findInst $name] findITerm $partition_clock_pin] getBBox]
    set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set location [list [expr {[$box xMin] / double($unit) - 2 * $partition_halo}] [expr {[$box yMin] / double($unit)}]]
    set added [$block findInst [get_full_name [insert_buffer -buffer_cell [lindex $partition_clock_buffers 0] \
      -load_pins $pin -location $location -buffer_name ${name}_clock[llength $chain] \
      -net_name ${name}_clock[llength $chain]_net]]]
    foreach iterm [$added getITerms] {
      if {[$iterm isOutputSignal]} { set added_net [$iterm getNet] }
    }
    $added_net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$added_net getName]
    if {[info commands hold_net_layers] ne ""} {
      hold_net_layers [list [$added_net getName]] $clock_trunk_layers
    }
    lappend chain $added
    incr chain_swaps
    foreach buffer $chain {
      set best {}
      foreach cell $partition_clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set error [expr {[partition_centre $pin slow] - $partition_aim}]
        if {$best eq {} || abs($error) < abs([lindex $best 1])} {
          set best [list $cell $error]
        }
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    }
    puts [format "%s: one more buffer at its pin, %s" $name [$added getName]]
  }

  foreach buffer $chain {
    $buffer setDoNotTouch 1
    if {![dict exists $masters [$buffer getName]]
        || [[$buffer getMaster] getName] ne [dict get $masters [$buffer getName]]} {
      incr chain_swaps
    }
  }
  puts [format "%s: chain %s, registers' middle %+.3f ns from the aim, was %+.3f ns" $name \
    [join [lmap buffer $chain { string map {sg13g2_ {}} [[$buffer getMaster] getName] }] " "] \
    [expr {[partition_centre $pin slow] - $partition_aim}] $before]
}

# Clock nets over the slew limit
# The builder sizes and places the tree's buffers on placement estimates and
# default-width wires, and the repairs leave the tree alone. A tree net that
# runs a long way up the strip can then miss the clock slew limit at its far
# loads on extracted wires: in release 1.5's second layout clknet_1_0__f_clk
# ran 2.3 mm from a buf_8 at y 1,690 um to two leaf buffers near y 730 um,
# which saw 0.44 ns against 0.40 ns (a stronger driver only moved the miss to
# its own input). Each such net gets a buffer halfway between its driver and
# the far loads, which it then drives alone, with the trunk rule and layers.
# The rounds below place the buffers and route the nets anew.
set clock_splits {}
with_output_to_variable slews { report_check_types -max_slew -violators }
set far {}
foreach line [split $slews \n] {
  if {![string match "*VIOLATED*" $line]} continue
  set iterm [$block findITerm [lindex $line 0]]
  if {$iterm eq "NULL" || [$iterm isOutputSignal]} continue
  set net [$iterm getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  dict lappend far [$net getName] $iterm
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
dict for {name loads} $far {
  set net [$block findNet $name]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq {} || [llength $loads] == [llength [$net getITerms]] - 1} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [$load getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $dbu}]
  set pins [lmap load $loads { get_pins [[$load getInst] getName]/[[$load getMTerm] getName] }]
  set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $clock_root_strong -load_pins $pins \
    -location [list $x $y] -buffer_name ${name}_split -net_name ${name}_split_net]]]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { set split_net [$iterm getNet] }
  }
  $split_net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$split_net getName]
  if {[info commands hold_net_layers] ne ""} {
    hold_net_layers [list [$split_net getName]] $clock_trunk_layers
  }
  lappend clock_splits $name
  puts [format "clock slew: %s, %d of its loads behind %s at %.1f, %.1f um" $name [llength $loads] \
    [$buffer getName] $x $y]
}
incr chain_swaps [llength $clock_splits]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set rules [design_rule_violations]
set reset_slack [shift_reset_slack]

# Rounds of repair on the extracted wires. Only new and resized cells may
# move, and only the nets whose pins changed or moved are routed anew. The
# wires of a round's new cells can leave a hold or removal check a little
# short once extracted (-0.011 ns in one layout), which a second round mends.
set eco_round 0
set trunk_checks 0
while {1} {
  while {1} {
    if {$setup >= $eco_setup_margin && $hold >= 0 && $rules == 0 && $reset_slack >= 0 && !$chain_swaps} {
      if {!$eco_round} {
        puts "eco: nothing to fix"
        save_stage eco
        file copy -force $reports/before/timing.txt $reports/timing.txt
      }
      break
    }
    if {$eco_round > 0 && $hold >= 0 && $rules == 0 && $reset_slack >= 0 && $setup >= 0} break
    if {$eco_round == $eco_rounds} break
    incr eco_round
    if {$eco_round > 1} {
      set signatures {}
      foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
          dict set signatures [$net getName] [net_signature $net]
        }
      }
      set masters {}
      foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
      }
    }
    set cells_before [placed_cells]
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin

    # Hold repair leaves the reset pins' removal checks alone, so a delay cell
    # goes before each reset pin that still misses.
    if {[shift_reset_slack] < $eco_hold_margin} {
      set delayed 0
      foreach {port clock pins} $shift_reset_pins {
        foreach pin [get_pins $pins] {
          set slack [get_property $pin slack_min]
          if {![string is double -strict $slack] || $slack >= $eco_hold_margin} continue
          set name [string map {. _ $ _ / _} [get_full_name $pin]]
          insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
            -buffer_name ${name}_hold -net_name ${name}_hold_net
          incr delayed
        }
      }
      puts [format "eco: %d delay cells before reset pins, removal now %.3f ns" $delayed [shift_reset_slack]]
    }
    set_dont_use $dont_use

    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
          && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }

    set touched 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
      set name [$net getName]
      if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
    global_route -end_incremental
    puts "eco: [expr {[placed_cells] - $cells_before}] cells added, $touched nets to route anew"
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set violations [check_antennas -report_file $reports/antenna.rpt]
    if {$violations} {
      repair_antennas $diode_cell
      detailed_route -output_drc $reports/route_drc_antenna.rpt -droute_end_iter $route_iterations -verbose 1
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    save_stage eco
    read_corner_parasitics $extraction_rules $reports/parasitics
    report_stage_timing $reports
    set chain_swaps 0
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set rules [design_rule_violations]
    set reset_slack [shift_reset_slack]
    puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d design rule violations, reset removal %.3f ns" \
      $eco_round $setup $hold $rules $reset_slack]
  }

  # The repairs' routing can narrow a trunk again. Once it is rerouted,
  # a failing check gets one more round.
  if {$trunk_checks || ![reroute_narrowed_trunks last]} break
  incr trunk_checks
  save_stage eco
  read_corner_parasitics $extraction_rules $reports/parasitics
  report_stage_timing $reports
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set rules [design_rule_violations]
  set reset_slack [shift_reset_slack]
  puts [format "trunks rerouted: setup %.3f ns, hold %.3f ns, %d design rule violations, reset removal %.3f ns" \
    $setup $hold $rules $reset_slack]
  incr eco_rounds
}

puts [format "eco: %d s, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [stage_time] [sta::worst_slack -max] [sta::worst_slack -min]]
