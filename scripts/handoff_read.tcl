# The hand-off read back as integration reads it, one view and corner a session

source scripts/flat_read.tcl
source flow/common/read.tcl

set kind [check_env CHECK_KIND]
set corner [check_env CHECK_CORNER]
set report_file [check_env CHECK_OUT]
set folder [file dirname $report_file]
file mkdir $folder
set findings {}
set lines {}

# check_setup findings, but for the asynchronous resets, which have a bound
# and no input delay in functional mode
proc setup_findings {} {
  with_output_to_variable text { check_setup -verbose }
  set found {}
  set kind {}
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {$kind eq "input ports missing set_input_delay" && $name in {rst_n reg_rst_n}} continue
    lappend found "$kind: $name"
  }
  return $found
}

# Port constraints for comparing the model with flat timing: the grade's
# clocks, uncertainty, derates and load from the hand-off SDC, and every
# port at zero delay from its clock at the block's clock pin, with no
# driving cell, as the model was written. Returns the setup and hold
# uncertainty.
proc write_port_constraints {sdc file} {
  require_files [list $sdc]
  set in [open $sdc]
  set text [read $in]
  close $in
  set kept [regexp -all -inline -line {^(?:create_clock|set_clock_uncertainty|set_timing_derate|set_load) .*$} $text]
  if {[llength [lsearch -all -regexp $kept {^create_clock}]] != 2 || ![llength [lsearch -all -regexp $kept {^set_timing_derate}]]} {
    error "$sdc: no two clocks and derates to compare under"
  }
  set uncertainty {}
  foreach side {setup hold} {
    if {![regexp "set_clock_uncertainty -$side (\\S+)" $text -> value]} {
      error "$sdc: no $side uncertainty"
    }
    dict set uncertainty $side $value
  }
  set out [open $file w]
  # The grade's clk period stands in a variable that the SDC sets when no
  # run has set it before
  if {[regexp -line {^\s*set ::clk_period (\S+)\s*$} $text -> period]} {
    puts $out "set ::clk_period $period"
  }
  puts $out [join $kept "\n"]
  foreach {direction clock ports} {
    input clk {in_* scan_in* scan_en scan_mode rst_n}
    output clk {out_* scan_out*}
    input reg_clk {reg_req reg_write reg_addr* reg_wdata* reg_rst_n}
    output reg_clk {reg_ack reg_rdata*}
  } {
    foreach side {max min} {
      puts $out "set_${direction}_delay -clock $clock -$side 0.0 \[get_ports {$ports}\]"
    }
  }
  close $out
  return $uncertainty
}

# Setup and hold at each sample and register input, clock to output at each
# such output: {port direction clock first second}
proc port_figures {uncertainty} {
  set found {}
  foreach port [get_ports {in_* out_* reg_*}] {
    set name [get_full_name $port]
    if {$name in {reg_clk reg_rst_n}} continue
    set direction [get_property $port direction]
    set clock [expr {[string match reg_* $name] ? "reg_clk" : "clk"}]
    set period [get_property [get_clocks $clock] period]
    set figures {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        lappend figures none
      } elseif {$side eq "max"} {
        lappend figures [format %.4f [expr {$period - [dict get $uncertainty setup] - $slack}]]
      } elseif {$direction eq "input"} {
        lappend figures [format %.4f [expr {-$slack - [dict get $uncertainty hold]}]]
      } else {
        lappend figures [format %.4f [expr {$slack + [dict get $uncertainty hold]}]]
      }
    }
    lappend found [list $name $direction $clock {*}$figures]
  }
  return $found
}

proc write_figures {file rows} {
  set out [open $file w]
  puts $out "# port direction clock setup|max hold|min, ns"
  foreach row $rows {
    puts $out [join $row " "]
  }
  close $out
}

# model: the abstract and Liberty under an empty wrapper; flat: the netlists
# with their SPEF, under the same port constraints; sdc: the netlists under
# the hand-off SDC of one mode
set libs [check_env CHECK_LIBS]
require_files $libs
switch $kind {
  model {
    # Abstract and Liberty of the block under a wrapper with its ports
    set lef [check_env CHECK_LEF]
    set model [check_env CHECK_MODEL]
    require_files [list [check_env CHECK_TECH_LEF] $lef $model [check_env CHECK_WRAPPER]]
    read_lef $::env(CHECK_TECH_LEF)
    read_lef $lef
    foreach lib $libs {
      read_liberty $lib
    }
    read_liberty $model
    read_verilog $::env(CHECK_WRAPPER)
    if {![link_design -no_black_boxes [check_env CHECK_DESIGN]]} {
      error "the wrapper does not link"
    }

    # Pins of the abstract against the model's
    set block [ord::get_db_block]
    set inst [lindex [$block getInsts] 0]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set pin_lines {}
    set abstract_pins {}
    set abstract_directions {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set layers {}
      set edges {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} continue
          dict set layers [$layer getName] 1
          set edge inside
          if {[$box xMin] <= 0} {
            set edge west
          } elseif {[$box xMax] >= $width} {
            set edge east
          } elseif {[$box yMin] <= 0} {
            set edge south
          } elseif {[$box yMax] >= $height} {
            set edge north
          }
          dict incr edges $edge
        }
      }
      set type [$mterm getSigType]
      dict set abstract_pins $name $type
      dict set abstract_directions $name [string tolower [$mterm getIoType]]
      lappend pin_lines [format "%-28s %-7s %-7s %-20s %s" $name [$mterm getIoType] $type \
        [join [dict keys $layers] ,] [join [lmap {edge count} $edges {expr {"$edge:$count"}}] " "]]
      if {$type ni {POWER GROUND} && ([dict size $edges] != 1 || [dict exists $edges inside])} {
        lappend findings "pin $name is not on one edge: $edges"
      }
    }
    set model_pins {}
    set instance [$inst getName]
    foreach pin [get_pins $instance/*] {
      set name [string range [get_full_name $pin] [string length $instance/] end]
      dict set model_pins $name 1
      if {![dict exists $abstract_pins $name]} {
        lappend findings "$name is in the Liberty, not in the abstract"
      } elseif {[dict get $abstract_directions $name] ne [get_property $pin direction]} {
        lappend findings "$name is [dict get $abstract_directions $name] in the abstract,\
          [get_property $pin direction] in the Liberty"
      }
    }
    dict for {name type} $abstract_pins {
      if {$type ni {POWER GROUND} && ![dict exists $model_pins $name]} {
        lappend findings "$name is in the abstract, not in the Liberty"
      }
    }
    set out [open $folder/pins_$corner.txt w]
    puts $out [format "%-28s %-7s %-7s %-20s %s" pin direction use layers "edge:shapes"]
    puts $out [join $pin_lines "\n"]
    close $out
    lappend lines [format "abstract %s: %d pins, %.2f x %.2f um; Liberty %s: %d pins" [$master getName] \
      [dict size $abstract_pins] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
      [file tail $model] [dict size $model_pins]]
  }
  flat - sdc {
    read_check_design
    set missing [unannotated_drivers]
    if {[llength $missing]} {
      lappend findings "[llength $missing] drivers without parasitics, such as [lindex $missing 0]"
    }
    lappend lines "flat: [join [check_env CHECK_NETLISTS] { }] with [check_env CHECK_SPEF]"
  }
  default {
    error "CHECK_KIND is model, flat or sdc, not $kind"
  }
}

# Reads an SDC of the hand-off as integration reads it, with nothing outside
# the file: a command that reads or runs another file fails it, as does a
# call of a procedure that only some installation defines
proc read_sdc_alone {sdc} {
  set trapped {}
  try {
    foreach command {source open exec load} {
      if {![llength [info commands ::$command]]} continue
      rename ::$command ::handoff_real_$command
      lappend trapped $command
      proc ::$command {args} [string map [list COMMAND $command] {
        error "COMMAND [join $args { }]: the file reads or runs another file"
      }]
    }
    read_sdc_strict $sdc
  } finally {
    foreach command $trapped {
      catch {rename ::$command {}}
      rename ::handoff_real_$command ::$command
    }
  }
}

# Writes the report with what was found so far and ends the session
proc finish {} {
  foreach finding $::findings {
    lappend ::lines "FAIL $finding"
  }
  set verdict [expr {[llength $::findings] ? "FAIL" : "PASS"}]
  lappend ::lines "handoff read [file rootname [file tail $::report_file]]: $verdict"
  set out [open $::report_file w]
  puts $out [join $::lines "\n"]
  close $out
  puts [join $::lines "\n"]
  exit [expr {[llength $::findings] ? 1 : 0}]
}

# Constraints: the hand-off SDC itself, or the port constraints
set ::clock_tree_built 1
if {$kind eq "sdc"} {
  set sdc [check_env CHECK_SDC]
  require_files [list $sdc]
  if {[catch {read_sdc_alone $sdc} message]} {
    lappend findings "[file tail $sdc] cannot be read on its own: $message"
    finish
  }
} else {
  set sdc $folder/ports_$corner.sdc
  set uncertainty [write_port_constraints [check_env CHECK_SDC] $sdc]
  read_sdc_strict $sdc
}
set_propagated_clock [all_clocks]
foreach finding [setup_findings] {
  lappend findings "check_setup $finding"
}
lappend lines "constraints: [file tail $sdc], every query matched, [llength [setup_findings]] check_setup findings"

if {$kind eq "sdc"} {
  lappend lines [format "worst setup slack %.3f ns, worst hold slack %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
  set rows [port_figures $uncertainty]

  # Under the wrapper, the clock pins' arrival and slew with the grade's
  # drive, for the latency that the clock tree paths give
  if {$kind eq "model"} {
    set in [open [check_env CHECK_SDC]]
    set drives [regexp -all -inline -line {^set_driving_cell .*$} [read $in]]
    close $in
    if {![llength $drives]} {
      error "[check_env CHECK_SDC] sets no driving cell"
    }
    foreach drive $drives {
      eval $drive
    }
    foreach clock {clk reg_clk} {
      set pin [get_pins [$inst getName]/$clock]
      set figures [lmap property {arrival_max_rise arrival_min_rise slew_max slew_min} {
        get_property $pin $property
      }]
      if {[lsearch -not -regexp $figures {^-?[0-9.e+-]+$}] >= 0} {
        error "no clock arrival at [get_full_name $pin]: $figures"
      }
      lappend rows [list clock $clock {*}[lmap figure $figures { format %.5f $figure }]]
    }
  }
  write_figures $folder/${kind}_$corner.txt $rows
  # Inputs that reach no register have no arcs, flat or in the model; the
  # comparison holds the two to the same list.
  set ports [lsearch -all -inline -not $rows {clock *}]
  set untimed [lmap row [lsearch -all -inline $ports {* none none}] { lindex $row 0 }]
  set halves [lmap row [lsearch -all -inline -regexp $ports { none [^n]| [^n ]+ none$}] { lindex $row 0 }]
  lappend lines "[llength $ports] ports, [llength $untimed] of them reach no register: [join $untimed { }]"
  if {[llength $halves]} {
    lappend lines "timed on one side only: [join $halves { }]"
  }
}

finish
