# Hand-off constraints with their port references resolved

# Late and early rising arrival of a clock at a pin and corner, in ns, or {}
proc resolve_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  list $early $late
}

# The project's SDC counts port delays from [at_mean_arrival CLOCK], which
# the sign-off installation's budget script answers with the register
# nearest the clock's mean arrival on the loaded layout. Each call becomes
# that register, named, and the script's source line goes, so the file reads
# no other file. SOURCE_SDC must have been read with CORNERS loaded.
proc write_resolved_sdc {source_sdc corners out_file header} {
  set in [open $source_sdc]
  set text [read $in]
  close $in

  # Each clock's reference is the register nearest its mean arrival at every
  # corner, which is what the budget script finds with these corners loaded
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
      set arrival [resolve_arrival $pin $clock $corner]
      if {![llength $arrival]} {
        error "no arrival of $clock at $name at the $corner corner"
      }
      lassign $arrival early late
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

  set out [open $out_file w]
  puts $out [join [concat $header $notes [list ""] $lines] "\n"]
  close $out
  return $references
}
