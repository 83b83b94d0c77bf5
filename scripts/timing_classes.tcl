# Every setup endpoint that misses, with its startpoint, for the class table
# of scripts/timing_classes.py. Reads the design as the flat checks do
# (CHECK_* in the environment, scripts/flat_read.tcl).

source scripts/flat_read.tcl

set report_file [check_env CHECK_OUT]
set wires [read_check_design]
read_check_constraints [check_env CHECK_SDC] $wires

set worst [sta::worst_slack -max]
if {![string is double -strict $worst] || abs($worst) > 1e6} {
  puts stderr "timing classes: no setup path is timed"
  exit 1
}
set out [open $report_file w]
puts $out [format "# setup endpoints that miss, %s corner, clk period %s ns, worst %.4f ns" \
  [check_env CHECK_CORNER] [get_property [get_clocks clk] period] $worst]
close $out
# The SRAM read paths, met or not: clock to A_DOUT and on to the capture
# registers, with the capture clock's arrival against the SRAM's
set reads [find_timing_paths -through [get_pins -hierarchical */A_DOUT*] -path_delay max \
  -group_path_count 1 -endpoint_path_count 1]
if {![llength $reads]} {
  puts stderr "timing classes: no SRAM read path is timed"
  exit 1
}
set read [lindex $reads 0]
set out [open $report_file a]
puts $out [format "# SRAM read path: worst setup %.4f ns, %s -> %s" [get_property $read slack] \
  [get_full_name [get_property $read startpoint]] [get_full_name [get_property $read endpoint]]]
close $out
with_output_to_variable paths {
  report_checks -through [get_pins -hierarchical */A_DOUT*] -path_delay max -digits 3
}
set out [open [file rootname $report_file]_sram.txt w]
puts $out $paths
close $out

# Startpoints of the same endpoints
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -format summary
}
set out [open $report_file a]
puts $out $paths
close $out
exit 0
