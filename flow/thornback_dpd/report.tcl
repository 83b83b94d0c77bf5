# thornback_dpd reports and timing helpers

# Late and early rising arrival of a clock at a pin and corner, in ns, or {}
proc arrival_at {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  list $early $late
}

# The partition view's own insertion delay at a corner, read from its
# min_ and max_clock_tree_path tables at the given input slew: {least most}
proc partition_latency {corner slew} {
  set file $::partition_views/${::partition_cell}_$corner.lib
  set in [open $file]
  set text [read $in]
  close $in
  if {![regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index]} {
    error "$file: no slew index for the clock tree path"
  }
  set slews [split $index ,]
  set found {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(template_2\\) .\\s*values\\(\"(\[^\"\]+)\"\\)" \
        $text -> values]} {
      error "$file: no ${kind}_clock_tree_path"
    }
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      set low [lindex $slews $i-1]
      set high [lindex $slews $i]
      if {$slew <= $high} {
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set value [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
        break
      }
    }
    lappend found $value
  }
  return $found
}

# Mean late arrival of a clock at the top's own registers at one corner
proc own_clock_mean {clock corner} {
  set partitions [lmap name $::partition_order { string map {\\ {}} $name }]
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $partitions} continue
    set arrival [arrival_at $pin $clock $corner]
    if {$arrival ne {}} {
      lappend times [lindex $arrival 1]
    }
  }
  if {![llength $times]} {
    error "$clock reaches none of the top's registers at $corner"
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The partition's own mean clk latency and register count at a corner, as
# its views give them: {mean registers}
proc partition_clock_mean {corner} {
  set file $::partition_views/${::partition_cell}_$corner.clock
  set in [open $file]
  set text [read $in]
  close $in
  if {![regexp {mean ([-0-9.]+)} $text -> mean] || ![regexp {registers (\d+)} $text -> registers]} {
    error "$file: no mean latency and register count"
  }
  list $mean $registers
}

# Mean of a partition's register arrivals at one corner
proc partition_centre {pin corner} {
  set arrival [arrival_at $pin clk $corner]
  if {$arrival eq {}} {
    error "no clk arrival at [get_full_name $pin]"
  }
  expr {[lindex $arrival 1] + [lindex [partition_clock_mean $corner] 0]}
}

# Where each partition's registers must arrive at the slow corner on
# average, for the mean over all clk registers to land on TARGET
proc partition_aim_for {target} {
  set partitions [lmap name $::partition_order { string map {\\ {}} $name }]
  set own 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $partitions} {
      incr own
    }
  }
  set inside [expr {[llength $partitions] * [lindex [partition_clock_mean slow] 1]}]
  expr {($target * ($own + $inside) - $own * [own_clock_mean clk slow]) / $inside}
}

# Arrivals of clk at the top's registers and at the partition pins, and the
# partitions' registers as their views give them, at both corners. Writes
# FILE and returns the findings that break the limits.
proc report_top_clocks {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  set broken {}
  set partitions [lmap name $::partition_order { string map {\\ {}} $name }]
  foreach corner {slow fast} {
    foreach clock $::clock_ports {
      set times {}
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {$cell in $partitions} continue
        set arrival [arrival_at $pin $clock $corner]
        if {$arrival eq {}} {
          lappend broken "$corner: no $clock arrival at [get_full_name $pin]"
          continue
        }
        lappend times [lindex $arrival 1]
      }
      if {![llength $times]} {
        lappend broken "$corner: $clock reaches no register"
        continue
      }
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "%s %s own registers %d earliest %.3f latest %.3f mean %.3f spread %.3f" \
        $corner $clock [llength $times] $least $most $mean [expr {$most - $least}]]
      dict set own $corner $clock [list $least $most]
    }

    # Partition pins, and their registers by the views
    set pins {}
    set earliest [lindex [dict get $own $corner clk] 0]
    set latest [lindex [dict get $own $corner clk] 1]
    foreach name $partitions {
      set pin [get_pins $name/$::partition_clock_pin]
      set arrival [arrival_at $pin clk $corner]
      if {$arrival eq {}} {
        lappend broken "$corner: no clk arrival at $name"
        continue
      }
      set at [lindex $arrival 1]
      set slew [get_property $pin slew_max]
      lassign [partition_latency $corner $slew] inside_least inside_most
      lappend pins $at
      set earliest [expr {min($earliest, $at + $inside_least)}]
      set latest [expr {max($latest, $at + $inside_most)}]
      puts $out [format "%s partition %s pin %.3f slew %.3f registers %.3f to %.3f" \
        $corner $name $at $slew [expr {$at + $inside_least}] [expr {$at + $inside_most}]]
      if {$at > $::partition_pin_limit} {
        lappend broken [format "%s: %s pin at %.3f ns" $corner $name $at]
      }
    }
    set pin_spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
    set spread [expr {$latest - $earliest}]
    puts $out [format "%s partition pins spread %.3f" $corner $pin_spread]
    puts $out [format "%s flat clk insertion %.3f earliest %.3f spread %.3f" $corner $latest $earliest $spread]
    if {$latest > $::clock_insertion_limit} {
      lappend broken [format "%s: flat insertion %.3f ns" $corner $latest]
    }
    if {$spread > $::clock_spread_limit} {
      lappend broken [format "%s: flat spread %.3f ns" $corner $spread]
    }
  }
  close $out
  set in [open $file]
  puts [string trim [read $in]]
  close $in
  return $broken
}

# Clock nets above the leaves: those that drive a buffer, an inverter, a
# clock gate or a partition clock pin, as the project's trunk check counts
# them. Names escaped for get_nets.
proc top_clock_trunks {} {
  set names {}
  foreach port $::clock_ports {
    dict for {name trunk} [clock_network_nets $port $::clock_gate_cells] {
      set net [[ord::get_db_block] findNet $name]
      set above $trunk
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq $::partition_cell} {
          set above 1
        }
      }
      if {$above} {
        lappend names [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
      }
    }
  }
  return $names
}

# Reset pins as shift mode times them
# The functional constraints take the reset pins' release through the
# synchronizers without a hold check, but shift mode times these pins like
# any input, from 0 ns, against the removal check of the synchronizer flops.
# The same check is put on here, so that the hold repair covers it.
proc shift_reset_checks {} {
  foreach {port clock pins} $::shift_reset_pins {
    unset_path_exceptions -hold -from [get_ports $port] -to [get_pins $pins]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $port]
  }
}

# Removal slack at the synchronizer flops' reset pins
proc shift_reset_slack {} {
  set worst 1e9
  foreach {port clock pins} $::shift_reset_pins {
    foreach pin [get_pins $pins] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# The mean over all clk registers at the slow corner that leaves the most
# room inside the interface's tolerance at both corners, from where the
# registers stand now. Moving the partitions moves the fast mean by RATIO
# times as much as the slow one.
proc balanced_clock_mean {nominal tolerance ratio} {
  set partitions [lmap name $::partition_order { string map {\\ {}} $name }]
  set inside [lindex [partition_clock_mean slow] 1]
  set own 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $partitions} {
      incr own
    }
  }
  set total [expr {$own + [llength $partitions] * $inside}]
  foreach corner {slow fast} {
    set sum [expr {$own * [own_clock_mean clk $corner]}]
    foreach name $::partition_order {
      set sum [expr {$sum + $inside * [partition_centre [get_pins $name/$::partition_clock_pin] $corner]}]
    }
    dict set mean $corner [expr {$sum / $total}]
  }
  set best {}
  for {set step -300} {$step <= 300} {incr step} {
    set shift [expr {$step / 1000.0}]
    set room {}
    foreach corner {slow fast} scale [list 1.0 $ratio] {
      set at [expr {[dict get $mean $corner] + $scale * $shift}]
      lappend room [expr {$at - [dict get $nominal $corner] + $tolerance}] \
        [expr {[dict get $nominal $corner] + $tolerance - $at}]
    }
    set least [tcl::mathfunc::min {*}$room]
    if {$best eq {} || $least > [lindex $best 1]} {
      set best [list $shift $least]
    }
  }
  puts [format "clock mean now %.3f / %.3f ns; %.3f ns at the slow corner leaves %.3f ns at both" \
    [dict get $mean slow] [dict get $mean fast] [expr {[dict get $mean slow] + [lindex $best 0]}] [lindex $best 1]]
  expr {[dict get $mean slow] + [lindex $best 0]}
}
