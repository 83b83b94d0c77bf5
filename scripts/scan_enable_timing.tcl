# Setup and hold of the paths that start at scan_en, in shift mode: its
# network to the scan-enable pins, clock-gate test enables and scan_out gates

source scripts/flat_read.tcl

set report_file [check_env CHECK_OUT]
set corner [check_env CHECK_CORNER]
set wires [read_check_design]
read_check_constraints [check_env CHECK_SDC] $wires

set port [get_ports scan_en]
set lines [list "scan_en network, shift mode, $corner corner, $wires parasitics"]
set failures {}
foreach {check side} {setup max hold min} {
  with_output_to_variable paths {
    report_checks -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 3
  }
  if {![regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $paths -> slack]} {
    lappend failures "no $check path from scan_en is timed"
    continue
  }
  set endpoints [llength [lsort -unique [lmap path [find_timing_paths -from $port -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1] { get_full_name [get_property $path endpoint] }]]]
  lappend lines [format "%s worst %.3f ns over %d endpoints" $check $slack $endpoints]
  if {$slack < 0} {
    lappend failures [format "%s slack %.3f ns on the scan_en network" $check $slack]
  }
  lappend lines $paths
}

set out [open $report_file w]
foreach failure $failures {
  puts $out "FAIL $failure"
}
puts $out [join $lines "\n"]
puts $out "scan_en network $corner: [expr {[llength $failures] ? {FAIL} : {PASS}}]"
close $out
exit [expr {[llength $failures] ? 1 : 0}]
