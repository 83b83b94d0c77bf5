# Reading a design for the project's own timing checks, at one corner

proc check_env {name {default {}}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq {}} {
    error "$name is not set"
  }
  return $default
}

proc optional_env {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc require_files {files} {
  foreach file $files {
    if {![file isfile $file]} {
      error "missing file: $file"
    }
  }
}

# Instances of a cell in a netlist: {name ...}
proc netlist_instances {netlist cell} {
  set in [open $netlist]
  set text [read $in]
  close $in
  set names {}
  foreach {match name} [regexp -all -inline -line "^\\s*$cell\\s+(\\S+)\\s*\\(" $text] {
    lappend names [string trimleft $name \\]
  }
  return $names
}

# The top's netlist and each partition copy's netlist, linked flat, each
# with its own SPEF. Returns the partition instances. With no partition
# cell named, the first netlist is read alone.
proc read_flat {design netlists top_spef partition_cell partition_spef} {
  require_files [concat $netlists [list $top_spef]]
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {![link_design -no_black_boxes $design]} {
    error "$design does not link: a cell is in no Liberty file"
  }
  read_spef $top_spef
  if {$partition_cell eq ""} {
    return {}
  }
  require_files [list $partition_spef]
  set instances [netlist_instances [lindex $netlists 0] $partition_cell]
  if {![llength $instances]} {
    error "no instance of $partition_cell in [lindex $netlists 0]"
  }
  foreach instance $instances {
    read_spef -path $instance $partition_spef
  }
  return $instances
}

# One level's own database. Without a SPEF the wires are estimated from the
# placement, which serves only while no extracted views exist.
proc read_level {database spef rc_settings} {
  require_files [list $database]
  read_db $database
  if {$spef ne ""} {
    require_files [list $spef]
    read_spef $spef
    return extracted
  }
  source $rc_settings
  return estimated
}

# Loads the design as CHECK_* in the environment gives it: the corner's
# Liberty files, then either CHECK_DB or the flat netlists with their SPEF.
# Returns how the wires were found.
proc read_check_design {} {
  set libs [check_env CHECK_LIBS]
  require_files $libs
  foreach lib $libs {
    read_liberty $lib
  }
  set ::check_design [check_env CHECK_DESIGN]
  set ::check_partitions {}
  if {[optional_env CHECK_DB] ne ""} {
    set wires [read_level $::env(CHECK_DB) [optional_env CHECK_SPEF] [check_env CHECK_RC]]
  } else {
    set ::check_partitions [read_flat $::check_design [check_env CHECK_NETLISTS] [check_env CHECK_SPEF] \
      [optional_env CHECK_PARTITION_CELL] [optional_env CHECK_PARTITION_SPEF]]
    set wires extracted
  }
  return $wires
}

# The fill that the extraction beside CHECK_SPEF saw against the fill of
# the layout's DEF in CHECK_FILL_DEF. Fill adds about 1% of capacitance, and
# one extraction without it moved the flat setup figure by 0.1 ns. Returns
# a failure, or {} where they agree or no DEF is named.
proc extraction_fill_failure {} {
  set def [optional_env CHECK_FILL_DEF]
  if {$def eq ""} {
    return {}
  }
  set spef [check_env CHECK_SPEF]
  set record [file join [file dirname $spef] extraction.txt]
  if {![file isfile $record] || ![file isfile $def]} {
    return "no extraction record $record or no DEF $def"
  }
  set in [open $record]
  set text [read $in]
  close $in
  if {![regexp {fill_shapes (\d+)} $text -> extracted]} {
    return "$record gives no fill_shapes"
  }
  set layout 0
  if {![catch {exec grep -m 1 -E {^FILLS [0-9]+ ;} $def} line]} {
    regexp {^FILLS (\d+)} $line -> layout
  }
  set ::extraction_fill [list $extracted $layout]
  if {$extracted != $layout} {
    return "parasitics extracted with $extracted fill shapes, the layout's DEF has $layout"
  }
  return {}
}

# Constraints with propagated clocks, then the wires
# CHECK_CLK_PERIOD times another grade: the constraints take their clk
# period and every bound that follows from it from ::clk_period.
proc read_check_constraints {sdc wires} {
  require_files [list $sdc]
  set ::clock_tree_built 1
  set period [optional_env CHECK_CLK_PERIOD]
  if {$period ne ""} {
    set ::clk_period $period
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$wires eq "estimated"} {
    estimate_parasitics -placement
  }
}

# Drivers that reach a load but carry no parasitics. A driver with no load
# (a spare gate's output) has no wire to annotate.
proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set found {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
      set listing 1
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set listing 0
      if {$partial} {
        lappend found "$partial partially annotated drivers"
      }
      continue
    }
    if {!$listing || [string trim $line] eq ""} continue
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "unannotated driver $name is neither pin nor port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $ports]} {
      lappend found $name
    }
  }
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    error "report_parasitic_annotation printed no count"
  }
  return $found
}
