# Mean clock arrival at the registers of thornback_dpd, flat, at one corner

source scripts/flat_read.tcl

set wires [read_check_design]
read_check_constraints [check_env CHECK_SDC] $wires
set missing [unannotated_drivers]
if {[llength $missing]} {
  error "[llength $missing] drivers without parasitics, such as [lindex $missing 0]"
}

# Late and early rising arrival, derates included, over the edge-triggered
# registers of each clock. The SRAMs are left out, as in the nominal of the
# interface document.
set sram_cell [check_env CHECK_SRAM_CELL]
set lines {}
foreach clock [lmap object [all_clocks] { get_name $object }] {
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_cell} continue
    set latest [get_property $pin arrival_max_rise]
    set earliest [get_property $pin arrival_min_rise]
    if {![string is double -strict $latest] || abs($latest) > 1e6
        || ![string is double -strict $earliest] || abs($earliest) > 1e6} {
      error "no $clock arrival at [get_full_name $pin]"
    }
    lappend late $latest
    lappend early $earliest
  }
  if {![llength $late]} {
    error "$clock reaches no register"
  }
  lappend lines [format "%s %d %.5f %.5f" $clock [llength $late] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
}

set out [open [check_env CHECK_OUT] w]
puts $out "# clock registers late_mean early_mean, ns, [check_env CHECK_CORNER] corner"
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
