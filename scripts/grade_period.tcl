# Layout setup limits against the grade's clk period

lassign $argv grade report
set setups [lrange $argv 2 end]
if {![string is double -strict $grade] || $grade <= 0 || $report eq "" || ![llength $setups]} {
  puts stderr "usage: tclsh scripts/grade_period.tcl GRADE_NS REPORT SETUP_TCL..."
  exit 2
}

proc sdc_period {sdc} {
  set in [open $sdc]
  set text [read $in]
  close $in
  if {![regexp -line {^\s*set ::clk_period (\S+)\s*$} $text -> period] || ![string is double -strict $period]} {
    error "$sdc sets no clk_period"
  }
  return $period
}

set lines {}
set failures 0
foreach setup $setups {
  # Each settings file in an interpreter of its own, as a stage reads it
  set child [interp create]
  if {[catch {
    $child eval [list source $setup]
    set design [$child eval {set design}]
    set sdc [$child eval {set sdc_func}]
    set limit [$child eval {set worst_slack_limit}]
  } message]} {
    lappend lines "FAIL $setup: $message"
    incr failures
    interp delete $child
    continue
  }
  interp delete $child
  if {[catch {sdc_period $sdc} period]} {
    lappend lines "FAIL $design: $period"
    incr failures
    continue
  }
  set expected [expr {-0.05 * $period}]
  set verdict PASS
  if {abs($period - $grade) > 1e-9} {
    set verdict FAIL
    lappend lines "FAIL $design: $sdc sets clk_period $period ns, the grade's is $grade ns"
  }
  if {![string is double -strict $limit] || abs($limit - $expected) > 1e-6} {
    set verdict FAIL
    lappend lines [format "FAIL %s: worst_slack_limit %s ns, where 5%% of %s ns is %.4f ns" $design $limit $period $expected]
  }
  if {$verdict eq "FAIL"} {
    incr failures
  } else {
    lappend lines [format "%s: worst_slack_limit %.4f ns, 5%% of the clk period of %s ns (%s)" $design $limit $period $sdc]
  }
}
lappend lines "grade period [expr {$failures ? "FAIL" : "PASS"}]"
set out [open $report w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
exit [expr {$failures ? 1 : 0}]
