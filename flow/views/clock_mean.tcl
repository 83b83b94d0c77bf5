# Mean late arrival of CLOCK at the edge-triggered registers, with the
# derates, and their count, written to FILE for the top's clock stages. A
# partition's timing view gives only the least and most insertion delay,
# whose middle lay 0.04 to 0.09 ns off the registers' mean in release 2.0's
# layouts.
proc write_register_clock_mean {clock file} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend times $late
    }
  }
  if {![llength $times]} {
    error "$clock reaches no register"
  }
  set out [open $file w]
  puts $out [format "mean %.4f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  puts $out "registers [llength $times]"
  close $out
}
