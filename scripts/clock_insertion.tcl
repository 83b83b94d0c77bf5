# Clock insertion, spread and SRAM lead over every sink, at one corner

source scripts/flat_read.tcl

set corner [check_env CHECK_CORNER]
set report_file [check_env CHECK_OUT]
set sram_cell [check_env CHECK_SRAM_CELL]
set sram_count [check_env CHECK_SRAM_COUNT]
set insertion_limit [check_env CHECK_INSERTION_LIMIT 5.1]
set spread_limit [check_env CHECK_SPREAD_LIMIT 0.7]
set lead_limit [check_env CHECK_LEAD_LIMIT 0.2]
# Nominal mean arrival of the main clock at its registers, which the port
# budgets count from and neighbours must match, and our tolerance on it.
# "none" where the level states no nominal.
set nominal_latency [check_env CHECK_NOMINAL_LATENCY none]
set latency_tolerance [check_env CHECK_LATENCY_TOLERANCE none]
# The first clock carries the SRAMs and is held to the spread limit too
set clocks [check_env CHECK_CLOCKS "clk reg_clk"]
set main_clock [lindex $clocks 0]

# Late rising clock arrival at a pin, derates included, or {} where no
# clock arrives
proc late_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return {}
  }
  return $time
}

# Single-input cells that a data bit may pass between an SRAM output and
# its capture register
proc is_repeater {cell} {
  regexp {^sg13g2_(buf|dlygate4sd\d|inv)_\d+$} [get_property $cell ref_name]
}

# Registers whose D is read from an SRAM's outputs, through repeaters at most
proc sram_captures {sram registers} {
  set found {}
  set queue {}
  foreach pin [get_pins -of_objects $sram -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[dict exists $registers $name] && [get_property $load lib_pin_name] eq "D"} {
        dict set found $name 1
      } elseif {[is_repeater $cell]} {
        set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {$next ne ""} {
          lappend queue $next
        }
      }
    }
  }
  dict keys $found
}

set failures {}
proc fail {text} {
  lappend ::failures $text
}

set wires [read_check_design]
set fill_failure [extraction_fill_failure]
if {$fill_failure ne ""} {
  fail $fill_failure
}
read_check_constraints [check_env CHECK_SDC] $wires
if {$wires eq "extracted"} {
  set missing [unannotated_drivers]
  foreach driver [lrange $missing 0 9] {
    fail "no parasitics on the net of $driver"
  }
  if {[llength $missing] > 10} {
    fail "[expr {[llength $missing] - 10}] more unannotated drivers"
  }
}

# Sinks
set srams [get_cells -hierarchical -filter "ref_name == $sram_cell"]
if {[llength $srams] != $sram_count} {
  fail "[llength $srams] instances of $sram_cell, $sram_count expected"
}
set sram_pins [get_pins -of_objects $srams -filter "lib_pin_name == A_CLK"]
set sinks {}
set register_cells {}
foreach clock $clocks {
  dict set sinks $clock {}
  if {[get_clocks -quiet $clock] eq ""} {
    fail "no clock $clock in the constraints"
    continue
  }
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set sinks $clock [get_full_name $pin] $pin
    dict set register_cells [get_full_name [get_cells -of_objects $pin]] $clock
  }
}
foreach pin $sram_pins {
  dict set sinks $main_clock [get_full_name $pin] $pin
}

# Insertion and spread
set table {}
set arrivals {}
foreach clock $clocks {
  set pins [dict get $sinks $clock]
  if {![dict size $pins]} {
    fail "no sinks of $clock"
    continue
  }
  set times {}
  set untimed 0
  dict for {name pin} $pins {
    set time [late_arrival $pin]
    if {$time eq {}} {
      incr untimed
      if {$untimed <= 5} {
        fail "no $clock arrival at $name"
      }
      continue
    }
    dict set arrivals $name $time
    lappend times [list $name $time]
  }
  if {$untimed > 5} {
    fail "[expr {$untimed - 5}] more $clock sinks with no arrival"
  }
  if {![llength $times]} continue
  set sorted [lsort -real -index 1 $times]
  lassign [lindex $sorted 0] first_name earliest
  lassign [lindex $sorted end] last_name latest
  set spread [expr {$latest - $earliest}]
  lappend table [list $clock [llength $times] $earliest $latest $spread $first_name $last_name]

  # Mean over the registers alone, as the port budgets take it
  if {$clock eq $main_clock} {
    set register_times {}
    foreach entry $times {
      if {![string match */A_CLK [lindex $entry 0]]} {
        lappend register_times [lindex $entry 1]
      }
    }
    set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    if {$nominal_latency ne "none" && abs($register_mean - $nominal_latency) > $latency_tolerance} {
      fail [format "%s mean arrival %.3f ns at its registers, outside %.2f +- %.2f ns" \
        $clock $register_mean $nominal_latency $latency_tolerance]
    }
  }
  if {$latest > $insertion_limit} {
    fail [format "%s insertion %.3f ns at %s, over %.1f ns" $clock $latest $last_name $insertion_limit]
  }
  if {$clock eq $main_clock && $spread > $spread_limit} {
    fail [format "$main_clock spread %.3f ns (%s to %s), over %.1f ns" $spread $first_name $last_name $spread_limit]
  }
}

# SRAM leads on their capture registers
set leads {}
foreach sram $srams {
  set name [get_full_name $sram]
  set own [expr {[dict exists $arrivals $name/A_CLK] ? [dict get $arrivals $name/A_CLK] : {}}]
  set captures [sram_captures $sram $register_cells]
  if {![llength $captures]} {
    fail "SRAM $name has no capture registers"
    continue
  }
  if {$own eq {}} continue
  set times {}
  foreach capture $captures {
    if {[dict exists $arrivals $capture/CLK]} {
      lappend times [dict get $arrivals $capture/CLK]
    }
  }
  if {[llength $times] != [llength $captures]} {
    fail "SRAM $name: [expr {[llength $captures] - [llength $times]}] capture registers untimed"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set largest [expr {[tcl::mathfunc::max {*}$times] - $own}]
  lappend leads [list $name $own [llength $times] [expr {$mean - $own}] $largest]
  if {$largest > $lead_limit} {
    fail [format "SRAM %s leads a capture register by %.3f ns, over %.1f ns" $name $largest $lead_limit]
  }
}

# Report
set lines {}
lappend lines [format "clock insertion, %s corner, %s parasitics, late arrivals with derates" $corner $wires]
lappend lines [format "limits: insertion %.1f ns, %s spread %.1f ns, SRAM lead %.1f ns" \
  $insertion_limit $main_clock $spread_limit $lead_limit]
lappend lines ""
lappend lines [format "%-8s %7s %9s %9s %8s  %s" clock sinks earliest latest spread "latest sink"]
foreach row $table {
  lassign $row clock count earliest latest spread first_name last_name
  lappend lines [format "%-8s %7d %9.3f %9.3f %8.3f  %s" $clock $count $earliest $latest $spread $last_name]
}
if {[info exists register_mean]} {
  lappend lines ""
  if {$nominal_latency ne "none"} {
    lappend lines [format "%s mean arrival at its registers %.3f ns, nominal %.2f +- %.2f ns" \
      $main_clock $register_mean $nominal_latency $latency_tolerance]
  } else {
    lappend lines [format "%s mean arrival at its registers %.3f ns, no nominal stated" $main_clock $register_mean]
  }
}
lappend lines ""
lappend lines [format "%-44s %8s %8s %9s %8s" SRAM arrival captures "mean lead" largest]
foreach row $leads {
  lassign $row name own count mean largest
  lappend lines [format "%-44s %8.3f %8d %9.3f %8.3f" $name $own $count $mean $largest]
}
lappend lines ""
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "clock insertion $corner: FAIL" : "clock insertion $corner: PASS"}]
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
