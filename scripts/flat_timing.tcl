# Setup and hold flat through the hierarchy, one mode and corner a session

source scripts/flat_read.tcl

set mode [check_env CHECK_MODE]
set corner [check_env CHECK_CORNER]
set report_file [check_env CHECK_OUT]
# setup, hold or both
set checks [check_env CHECK_PATHS]
set path_count [check_env CHECK_PATH_COUNT 5]

set failures {}
set wires [read_check_design]
set fill_failure [extraction_fill_failure]
if {$fill_failure ne ""} {
  lappend failures $fill_failure
}
read_check_constraints [check_env CHECK_SDC] $wires
if {$wires eq "extracted"} {
  set missing [unannotated_drivers]
  if {[llength $missing]} {
    lappend failures "[llength $missing] drivers without parasitics, such as [lindex $missing 0]"
  }
}

set endpoints [llength [all_registers -data_pins]]
if {!$endpoints} {
  lappend failures "no register data pins"
}

set lines [list [format "flat timing, %s mode, %s corner, %s parasitics, %d partition copies" \
  $mode $corner $wires [llength $::check_partitions]]]
if {[info exists ::extraction_fill]} {
  lappend lines [format "fill: %d shapes in the extraction, %d in the layout" {*}$::extraction_fill]
}
set figures {}
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    lappend failures "no $check path is timed"
    continue
  }
  lappend figures [format "%s worst %.3f ns, TNS %.3f ns" $check $worst $total]
  if {$worst < 0} {
    lappend failures [format "%s slack %.4f ns" $check $worst]
  }
  with_output_to_variable paths {
    report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 3
  }
  lappend lines "" "== $check: worst slack [format %.3f $worst] ns, TNS [format %.3f $total] ns" $paths
}

# Sample ports: what is left of each budget, which bounds how far a
# neighbour's clock may stray from ours
set port_lines {}
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  foreach {label pattern} {inputs in_* outputs out_*} {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} continue
    set worst {}
    foreach port $ports {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq {} || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq {}} {
      lappend failures "no $check path through the $label $pattern"
      continue
    }
    lappend port_lines [format "port %s %s worst %.3f ns" $check $label $worst]
  }
}
if {[llength $port_lines]} {
  lappend lines "" {*}$port_lines
}

# SRAM hold, both ways, with an optional margin into the SRAMs
set sram_margin [check_env CHECK_SRAM_HOLD_MARGIN 0.0]
if {![string is double -strict $sram_margin]} {
  lappend failures "no hold margin into the SRAMs: $sram_margin"
  set sram_margin 0.0
}
set sram_lines {}
if {"hold" in $checks} {
  set sram_cells [get_cells -hierarchical -quiet -filter "ref_name == [check_env CHECK_SRAM_CELL]"]
  if {[llength $sram_cells]} {
    set sram_inputs {}
    set sram_outputs {}
    foreach cell $sram_cells {
      foreach pin [get_pins -quiet -of_objects $cell] {
        set name [get_property $pin lib_pin_name]
        if {[regexp {^A_(ADDR|DIN|BM|WEN|REN|MEN)} $name]} {
          lappend sram_inputs $pin
        } elseif {[regexp {^A_DOUT} $name]} {
          lappend sram_outputs $pin
        }
      }
    }
    foreach {label option pins} [list into -to $sram_inputs out_of -through $sram_outputs] {
      set paths [find_timing_paths -path_delay min $option $pins -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        lappend failures "no hold path $label the SRAMs"
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      lappend sram_lines [format "sram hold %s worst %.3f ns at %s" $label $slack \
        [get_full_name [get_property $path endpoint]]]
      if {$label eq "into"} {
        with_output_to_variable sram_path {
          report_checks -path_delay min -to $pins -group_path_count 1 -endpoint_path_count 1 \
            -fields {slew cap} -digits 3
        }
      }
      if {$label eq "into"} {
        set beyond [expr {$slack - $sram_margin}]
        if {$slack < $sram_margin} {
          lappend failures [format "hold into the SRAMs %.4f ns, under the margin of %.3f ns" $slack $sram_margin]
        }
      }
    }
    lappend sram_lines [format "sram hold margin into the SRAMs %.3f ns, %d SRAMs" $sram_margin [llength $sram_cells]]
    if {[info exists beyond]} {
      lappend sram_lines [format "sram hold into worst %.3f ns beyond the margin" $beyond]
    }
  } else {
    lappend failures "no SRAM of [check_env CHECK_SRAM_CELL] in the design"
  }
}
if {[llength $sram_lines]} {
  lappend lines "" {*}$sram_lines
  if {[info exists sram_path]} {
    lappend lines "" "== worst hold path into the SRAMs" $sram_path
  }
}

lappend lines ""
foreach failure $failures {
  lappend lines "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set summary "flat timing $mode $corner: [join $figures {; }]: $verdict"
lappend lines $summary
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines "\n"]
close $out
foreach failure $failures {
  puts "FAIL $failure"
}
puts $summary
exit [expr {[llength $failures] ? 1 : 0}]
