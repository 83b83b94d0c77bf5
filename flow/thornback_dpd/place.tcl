# thornback_dpd placement

source flow/thornback_dpd/setup.tcl
foreach script [lsort [glob flow/common/*.tcl]] {
  source $script
}
set stage_start [clock seconds]
set reports $build/place
file mkdir $reports

read_stage floorplan
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Spare clusters spread evenly over boxes given in um, each cluster with its
# inputs on a tie cell of its own. The gates are dont_touch so that repairs
# neither remove nor resize them; detailed placement makes them legal.
proc add_box_spares {count masters tie_master prefix boxes} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set tie [$db findMaster $tie_master]
  foreach mterm [$tie getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      set tie_output [$mterm getName]
    }
  }
  set clusters [expr {int(ceil(double($count) / [llength $masters]))}]
  set total_area [tcl::mathop::+ {*}[lmap box $boxes {
    lassign $box llx lly urx ury
    expr {($urx - $llx) * ($ury - $lly)}
  }]]

  set places {}
  foreach box $boxes {
    lassign $box llx lly urx ury
    set width [expr {$urx - $llx}]
    set height [expr {$ury - $lly}]
    set share [expr {max(1, round($clusters * $width * $height / $total_area))}]
    set columns [expr {max(1, round(sqrt($share * $width / $height)))}]
    set lines [expr {int(ceil(double($share) / $columns))}]
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend places [list [expr {$llx + ($column + 0.5) * $width / $columns}] \
          [expr {$lly + ($line + 0.5) * $height / $lines}]]
      }
    }
  }

  set cells {}
  set step [expr {double([llength $places]) / $clusters}]
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    lassign [lindex $places [expr {int($cluster * $step)}]] x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set net [odb::dbNet_create $block ${prefix}_${cluster}_inputs]
    set tie_cell [odb::dbInst_create $block $tie ${prefix}_${cluster}_tie]
    [$tie_cell findITerm $tie_output] connect $net
    $tie_cell setLocation $x $y
    $tie_cell setPlacementStatus PLACED
    lappend cells [$tie_cell getName]
    set offset [$tie getWidth]
    foreach name $masters {
      set master [$db findMaster $name]
      set gate [odb::dbInst_create $block $master ${prefix}_${cluster}_[string map {sg13g2_ {}} $name]]
      foreach iterm [$gate getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $net
        }
      }
      $gate setLocation [expr {$x + $offset}] $y
      $gate setPlacementStatus PLACED
      set offset [expr {$offset + [$master getWidth]}]
      lappend cells [$gate getName]
    }
    set_dont_touch [get_nets [$net getName]]
  }
  set_dont_touch [get_cells $cells]
  global_connect
  expr {$clusters * [llength $masters]}
}

# Scan stitch helpers

# Clock port that reaches a register's clock pin, through clock gates,
# buffers and inverters, or {} if none does
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      return {}
    }
    set source [$driver getInst]
    if {[[$source getMaster] getName] in $::clock_gate_cells} {
      set net [[$source findITerm CLK] getNet]
      continue
    }
    set input [single_input $source]
    if {$input eq {}} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Moves the one flop that may end a part to its tail. No part ends on a
# synchronizer's first stage, whose output would then leave the part
# straight from that stage.
proc tail_rule {order} {
  set tail [expr {[llength $order] - 1}]
  while {$tail >= 0 && [matches_any [[lindex $order $tail] getName] $::scan_sync_first_stages]} {
    incr tail -1
  }
  if {$tail < 0} {
    error "every flop of a chain part is a synchronizer's first stage"
  }
  concat [lrange $order 0 $tail-1] [lrange $order $tail+1 end] [list [lindex $order $tail]]
}

# Threads flops from a net on: each SCD takes the previous Q. Returns the
# last Q's net.
proc thread_flops {net flops} {
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$inst findITerm Q] getNet]
  }
  return $net
}

# Stitches the top's chains as setup.tcl describes them and writes the order
# to FILE: chain, position, kind, element, clock
proc stitch_top_chains {file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[$db getTech] getDbUnitsPerMicron]

  # Flops by clock
  set by_clock [dict create $::scan_clock {} $::scan_tail_clock {}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::scan_masters} continue
    set port [clock_port_of $inst]
    if {![dict exists $by_clock $port]} {
      error "scan flop [$inst getName] is clocked from '$port'"
    }
    dict lappend by_clock $port $inst
  }
  set core_flops [dict get $by_clock $::scan_clock]
  set tail_flops [dict get $by_clock $::scan_tail_clock]
  puts "scan: [llength $core_flops] $::scan_clock flops, [llength $tail_flops] $::scan_tail_clock flops"

  set by_height [lsort -integer -index 1 [lmap inst $core_flops { list $inst [lindex [inst_centre $inst] 1] }]]
  set total [llength $by_height]
  set out [open $file w]
  puts $out "# chain position kind element clock"
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set partition [$block findInst [lindex $::partition_order [expr {$chain / 2}]]]
    set partition_chain [expr {$chain % 2}]
    set partition_in [$partition findITerm "scan_in\[$partition_chain\]"]
    set partition_out [$partition findITerm "scan_out\[$partition_chain\]"]
    if {$partition_in eq "NULL" || $partition_out eq "NULL"} {
      error "[$partition getName] has no scan chain $partition_chain"
    }
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {[$partition_in getNet] ne $in_net || [$partition_out getNet] ne $out_net} {
      error "chain $chain: [$partition getName] is not wired to scan_in\[$chain\] and scan_out\[$chain\]"
    }

    # Top part
    set share [lrange $by_height [expr {$chain * $total / $::scan_chains}] \
      [expr {($chain + 1) * $total / $::scan_chains - 1}]]
    set order [tail_rule [serpentine_order [lmap entry $share { lindex $entry 0 }]]]
    $partition_in disconnect
    $partition_in connect [thread_flops $in_net $order]
    set position 0
    foreach inst $order {
      puts $out "$chain $position flop [string map {\\ {}} [$inst getName]] $::scan_clock"
      incr position
    }
    puts $out "$chain $position partition [$partition getName]/chain$partition_chain $::scan_clock"
    incr position
    if {$chain < $::scan_chains - 1} continue

    # Tail of the last chain: lockup latch and the other clock's flops
    set order [tail_rule [serpentine_order $tail_flops]]
    lassign [inst_centre [lindex $order 0]] x y
    set partition_net [odb::dbNet_create $block ${::lockup_name}_d]
    $partition_out disconnect
    $partition_out connect $partition_net
    set latch [odb::dbInst_create $block [$db findMaster $::lockup_cell] $::lockup_name]
    set latch_net [odb::dbNet_create $block ${::lockup_name}_q]
    [$latch findITerm D] connect $partition_net
    [$latch findITerm GATE_N] connect [[$block findBTerm $::scan_clock] getNet]
    [$latch findITerm Q] connect $latch_net
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${::lockup_name}_tie]
    set tie_net [odb::dbNet_create $block ${::lockup_name}_reset]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    foreach inst [list $latch $tie] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    puts $out "$chain $position latch $::lockup_name $::scan_clock"
    incr position

    set last_net [thread_flops $latch_net $order]
    set buffer [odb::dbInst_create $block [$db findMaster $::scan_out_buffer] ${::lockup_name}_out]
    [$buffer findITerm X] connect $out_net
    lassign [inst_centre [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    gate_buffer_input [$buffer findITerm A] $last_net $::scan_enable_port $::scan_out_gate ${::lockup_name}_gate
    foreach inst $order {
      puts $out "$chain $position flop [string map {\\ {}} [$inst getName]] $::scan_tail_clock"
      incr position
    }
  }
  close $out
  set_dont_touch [get_cells [list $::lockup_name ${::lockup_name}_tie]]
  global_connect
}

# Global placement within the regions of the west strip
# The placer keeps no buffers of its own, as they could stand in no region.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
save_stage global_place
puts "global placement: [stage_time] s"
check_macros

# Scan chains, by location
stitch_top_chains $reports/chains.txt
puts "scan: chains stitched at [stage_time] s, order in $reports/chains.txt"

# The regions have done their work: repairs and the legalizer would only
# fight them, so they go and every cell keeps its place.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Port buffers and design rule repair
# scan_en and scan_mode are freed from their case analysis here, so that
# repair gives them buffer trees like any other net; timing below holds them
# again as the functional mode does.
estimate_parasitics -placement
buffer_ports -inputs -outputs
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
puts "repair_design: [stage_time] s"

# Setup repair
# Register reads of the thresholds run from the loader to a quantizer and
# back, and the coefficient buses run from the south end to the northern
# partitions: such paths need buffers sized for time, not only for slew.
estimate_parasitics -placement
repair_timing -setup
puts "repair_timing: [stage_time] s"

# Spare cells in the strips, none in the channels
set column_llx [tcl::mathfunc::min {*}[lmap name $partition_order { lindex [inst_box [$block findInst $name]] 0 }]]
set column_urx [tcl::mathfunc::max {*}[lmap name $partition_order { lindex [inst_box [$block findInst $name]] 2 }]]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }] \
  core_llx core_lly core_urx core_ury
set strips [list \
  [list $core_llx $core_lly [expr {$column_llx - $partition_halo}] $core_ury] \
  [list [expr {$column_urx + $partition_halo}] $core_lly $core_urx $core_ury]]
set cell_count [llength [get_cells *]]
set spares [add_box_spares [expr {round($spare_share * $cell_count)}] $spare_cells $spare_tie spare $strips]
puts "spares: $spares gates for $cell_count cells"

save_stage repair

# Detailed placement
detailed_placement
check_placement -verbose
puts "detailed placement: [stage_time] s"

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
check_top_constraints
report_stage_timing $reports
save_stage place
set worst [sta::worst_slack -max]
puts [format "place: %d s, worst setup slack %.3f ns" [stage_time] $worst]
if {$worst < $worst_slack_limit} {
  error [format "worst setup slack %.3f ns is below %.3f ns" $worst $worst_slack_limit]
}
