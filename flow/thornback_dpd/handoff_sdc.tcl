# thornback_dpd constraints of one mode for the hand-off, port references resolved

source flow/thornback_dpd/setup.tcl
foreach script [lsort [glob flow/common/*.tcl]] {
  source $script
}
source flow/thornback_dpd/report.tcl
set mode $::env(VIEW_MODE)
set source_sdc $::env(VIEW_SDC)
set corners {slow typ fast}

# All three corners in one session, so that one reference serves them all
define_corners {*}$corners
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
foreach corner $corners {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
# The final layout of release 1.3, or of a later metal-only change
set final [expr {[info exists ::env(VIEW_FINAL)] ? $::env(VIEW_FINAL) : "$build/final"}]
read_db $final/$design.odb
set ::clock_tree_built 1
read_sdc_strict $source_sdc
source $rc_settings
restore_cut_resistance $tech_lef
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}

source flow/views/resolve_sdc.tcl
set header [list \
  "# [file tail $source_sdc] for the hand-off, with no file outside it." \
  "# The port delays count from the mean clock arrival at the registers, as" \
  "# in the project's SDC, where a script finds the register nearest that mean" \
  "# on the layout. Here each such register is named. It was found on the final" \
  "# layout with the slow, typical and fast corners loaded and their extracted" \
  "# parasitics, the partitions timed by their views, late and early arrival" \
  "# averaged."]
set references [write_resolved_sdc $source_sdc $corners $::env(VIEW_OUT) $header]
puts "handoff sdc $mode: [join [dict values $references] {, }]"
