# Final database of the metal-only change: fill cleared off the new wires,
# layout checks, timing and clock reports

source flow/thornback_dpd/setup.tcl
foreach script [lsort [glob flow/common/*.tcl]] {
  source $script
}
source flow/thornback_dpd/report.tcl
set stage_start [clock seconds]
set reports $::env(ECO_FINAL)
file mkdir $reports

set ::clock_tree_built 1
read_kit_corners
read_def $::env(ECO_DEF)
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set findings {}

set changed {}
set in [open $::env(ECO_NETS)]
while {[gets $in name] >= 0} {
  lappend changed $name
}
close $in

# Metal of the changed nets on each layer, grown by the fill's keep-away
set keep [expr {round($::env(ECO_FILL_KEEP) * [$tech getDbUnitsPerMicron])}]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set grown {}
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        dict lappend grown $layer [list [expr {$x + [$box xMin] - $keep}] [expr {$y + [$box yMin] - $keep}] \
          [expr {$x + [$box xMax] + $keep}] [expr {$y + [$box yMax] + $keep}]]
      }
    } else {
      set box [$shape getBox]
      dict lappend grown [[$shape getTechLayer] getName] [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
        [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
    }
  }
}

# Fill that the new wires come too near is removed, and listed for the GDS
set removed [open $reports/fill_removed.txt w]
puts $removed "# fill shapes removed near the changed nets, layer and box in database units"
set cleared 0
set fills_before [llength [$block getFills]]
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {![dict exists $grown $layer]} {
    continue
  }
  set rect [$fill getRect]
  foreach box [dict get $grown $layer] {
    lassign $box x1 y1 x2 y2
    if {[$rect xMin] < $x2 && [$rect xMax] > $x1 && [$rect yMin] < $y2 && [$rect yMax] > $y1} {
      puts $removed "$layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
      odb::dbFill_destroy $fill
      incr cleared
      break
    }
  }
}
close $removed
puts "fill: $cleared of $fills_before shapes removed near the changed nets"

# Layout checks
check_placement -verbose
drt::check_drc -output_file $reports/drc.rpt
set markers [count_drc_markers $reports/drc.rpt]
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "router markers: $markers, antenna violations: $antennas"
if {$markers} {
  lappend findings "$markers router markers"
}
if {$antennas} {
  lappend findings "$antennas antenna violations"
}

# The database with its fill
write_db $reports/$design.odb
write_def $reports/$design.def
write_verilog $reports/$design.v

# Timing on extracted wires, as in the base layout's final stage. The fill
# must still be in the database here, as it is in the base layout's
# extraction; release 1.4 removed it first and read 1.3% less capacitance.
read_corner_parasitics $extraction_rules $reports/parasitics
report_stage_timing $reports/func
unset_case_analysis [get_ports $scan_enable_port]
shift_reset_checks
report_stage_timing $reports/with_scan
set reset_slack [shift_reset_slack]
set clock_findings [report_top_clocks $reports/tree.txt]

# The new wires must keep Liberty's and the SDC's limits
set limits [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count]]
foreach {kind count} $limits {
  if {$count} {
    lappend findings "$count $kind violations"
  }
}

set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s setup %.3f hold %.3f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
puts $summary [format "reset_removal %.3f" $reset_slack]
puts $summary "router_markers $markers"
puts $summary "antenna_violations $antennas"
puts $summary "fill_removed $cleared"
puts $summary "limit_violations [expr {[lindex $limits 1] + [lindex $limits 3] + [lindex $limits 5]}]"
puts $summary "findings [llength [concat $findings $clock_findings]]"
close $summary
puts [format "final: %d s, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [stage_time] [sta::worst_slack -max] [sta::worst_slack -min]]

# A DEF without fill for the GDS, which takes the base layout's fill less
# what was removed here
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
write_def $reports/${design}_unfilled.def
if {[llength $findings] || [llength $clock_findings]} {
  puts "final: [join [concat $findings $clock_findings] {; }]"
}
