# Reading a design into a stage

proc read_kit {} {
  read_lef $::tech_lef
  foreach lef $::lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Reads an SDC file and fails where one of its object queries finds nothing
proc read_sdc_strict {file} {
  set ::sdc_misses {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::sdc_strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::sdc_strict_QUERY {*}$args]]
      if {![llength $found] && "-of_objects" ni $args && "-quiet" ni $args} {
        lappend ::sdc_misses "QUERY $args"
      }
      return $found
    }]
  }
  try {
    read_sdc $file
  } finally {
    foreach query $queries {
      rename ::$query {}
      rename ::sdc_strict_$query ::$query
    }
  }
  if {[llength $::sdc_misses]} {
    error "$file: [llength $::sdc_misses] queries match nothing: [join $::sdc_misses {; }]"
  }
}

proc read_constraints {} {
  read_sdc_strict $::sdc_func
  source $::rc_settings
  restore_cut_resistance $::tech_lef
  set_dont_use $::dont_use
}

# The platform's RC settings give every via 2 ohm or less, for estimates,
# and the database keeps that for every extraction after. Sign-off extracts
# with the technology LEF's values (20 ohm a cut from Via1 to Via4), which
# gave 3.6 times the wire resistance on the top. Each cut layer takes its
# LEF value back.
proc restore_cut_resistance {lef} {
  set tech [[ord::get_db] getTech]
  set in [open $lef]
  set layer ""
  set type ""
  set count 0
  while {[gets $in line] >= 0} {
    set line [lindex [split $line "#"] 0]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      incr count
    }
  }
  close $in
  if {!$count} {
    error "$lef gives no cut layer a resistance"
  }
}

proc read_netlist {} {
  read_kit
  read_verilog $::netlist
  link_design $::design
  read_constraints
}

proc read_stage {stage} {
  read_kit
  read_db $::build/$stage/$::design.odb
  read_constraints
}

# Slow and fast corners in one session, for repairs after the clock tree
proc read_kit_corners {} {
  define_corners slow fast
  read_lef $::tech_lef
  foreach lef $::lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

proc read_stage_corners {stage} {
  read_kit_corners
  read_db $::build/$stage/$::design.odb
  read_constraints
}

# Extracts the routed design once with the nominal rules and writes each
# corner its copy, capacitance scaled by the corner's factor in
# capacitance_scale. Returns the SPEF files by corner.
proc write_corner_spefs {rules folder corners} {
  file mkdir $folder
  extract_parasitics -ext_model_file $rules
  write_spef $folder/nominal.spef

  # The flat checks compare this with the layout's fill
  set record [open $folder/extraction.txt w]
  puts $record "fill_shapes [llength [[ord::get_db_block] getFills]]"
  close $record

  set in [open $folder/nominal.spef]
  set text [read $in]
  close $in
  set files {}
  foreach corner $corners {
    set scale [dict get $::capacitance_scale $corner]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "$folder/nominal.spef has no capacitance unit of 1 PF"
    }
    set file $folder/${::design}_$corner.spef
    set out [open $file w]
    puts -nonewline $out $scaled
    close $out
    dict set files $corner $file
  }
  file delete $folder/nominal.spef
  return $files
}

# Extracted parasitics for the slow and fast corners of the session
proc read_corner_parasitics {rules folder} {
  dict for {corner file} [write_corner_spefs $rules $folder {slow fast}] {
    read_spef -corner $corner $file
  }
}

# scan_en left free in a session of the functional constraints, so that the
# shift paths between flops get their hold repair. Its arc through the
# scan_out gates would then take the functional port budgets (3.0 ns in,
# 4.0 ns out of a 6.666 ns period), but it carries data only in shift, where
# sign-off times it against the shift budgets (plan, scan enable). Setup on
# that arc is left out of this session only; its hold stays.
proc free_scan_enable {port outputs} {
  unset_case_analysis [get_ports $port]
  set_false_path -setup -from [get_ports $port] -to [get_ports $outputs]
}
