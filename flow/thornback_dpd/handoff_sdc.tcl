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

set in [open $source_sdc]
set text [read $in]
close $in

# Each clock's reference is the register nearest its mean arrival at every
# corner, which is what the SDC's budget script finds with these corners
# loaded.
set notes {}
set references {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\S+)\]} $text] {
  if {[dict exists $references $clock]} continue
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "$clock has no register to refer to: $words"
  }
  set pin [lindex $words $index+1]
  set name [get_full_name $pin]
  dict set references $clock $name
  set figures {}
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    lassign [arrival_at $pin $clock $corner] early late
    lappend figures [format "%s %.3f ns (mean %.3f)" $corner [expr {($early + $late) / 2}] $mean]
  }
  lappend notes "# $clock refers to $name, whose arrival is"
  lappend notes "#   [join $figures {, }]"
}
if {![dict size $references]} {
  error "$source_sdc refers no port delay to a clock arrival"
}

# The script's source line goes, and each call becomes its result
set lines {}
foreach line [split [string trimright $text "\n"] "\n"] {
  if {[regexp {^\s*source\s} $line]} continue
  dict for {clock name} $references {
    set line [string map [list "\[at_mean_arrival $clock\]" \
      "\[list -clock $clock -reference_pin \[get_pins {$name}\]\]"] $line]
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|^\s*source\s} $line]} {
    error "$source_sdc: no resolved form for: $line"
  }
  lappend lines $line
}

set header [list \
  "# [file tail $source_sdc] for the hand-off, with no file outside it." \
  "# The port delays count from the mean clock arrival at the registers, as" \
  "# in the project's SDC, where a script finds the register nearest that mean" \
  "# on the layout. Here each such register is named. It was found on the final" \
  "# layout with the slow, typical and fast corners loaded and their extracted" \
  "# parasitics, the partitions timed by their views, late and early arrival" \
  "# averaged." \
  {*}$notes \
  ""]
set out [open $::env(VIEW_OUT) w]
puts $out [join [concat $header $lines] "\n"]
close $out
puts "handoff sdc $mode: [join [dict values $references] {, }]"
