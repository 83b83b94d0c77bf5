# Outline and macro helpers

# Cell area of the linked netlist in um2, macros apart, with every flop
# counted as its scan twin
proc netlist_area {scan_pairs} {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set twin_area {}
  foreach {plain scan} $scan_pairs {
    set master [$db findMaster $scan]
    dict set twin_area $plain [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[dict exists $twin_area [$master getName]]} {
      set cells [expr {$cells + [dict get $twin_area [$master getName]]}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $macros
}

# Rounds a length in um up to a whole number of steps
proc round_up {length step} {
  expr {ceil($length / $step - 1e-9) * $step}
}

# Block instances whose names match a regular expression with one index
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

# Bounding box of an instance in um: llx lly urx ury
proc inst_box {inst} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

# The edge of a macro that carries its signal pins: south, north, east or west
proc pin_edge {inst} {
  set box [inst_box $inst]
  lassign $box llx lly urx ury
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set sums {x 0.0 y 0.0 n 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    dict set sums x [expr {[dict get $sums x] + ([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    dict set sums y [expr {[dict get $sums y] + ([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    dict incr sums n
  }
  set x [expr {[dict get $sums x] / [dict get $sums n]}]
  set y [expr {[dict get $sums y] / [dict get $sums n]}]
  set gaps [dict create west [expr {$x - $llx}] east [expr {$urx - $x}] \
    south [expr {$y - $lly}] north [expr {$ury - $y}]]
  lindex [lsort -real -stride 2 -index 1 $gaps] 0
}

# Placement blockage in um
proc add_placement_blockage {llx lly urx ury} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
}

# Span in um of an instance's supply pin shapes along x or y
proc supply_pin_span {inst pin axis} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set transform [$inst getTransform]
  set low {}
  set high {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set shape [$geometry getBox]
      $transform apply $shape
      if {$axis eq "x"} {
        lappend low [$shape xMin]
        lappend high [$shape xMax]
      } else {
        lappend low [$shape yMin]
        lappend high [$shape yMax]
      }
    }
  }
  list [expr {double([tcl::mathfunc::min {*}$low]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$high]) / $dbu}]
}

# Lanes that a macro's abstract leaves open on a layer across its whole
# width, read from its LEF file: a list of {bottom top} in um from the
# macro's own origin
proc abstract_lanes {file macro layer_name} {
  set in [open $file]
  set text [read $in]
  close $in
  set start [string first "MACRO $macro" $text]
  set end [string first "END $macro" $text $start]
  if {$start < 0 || $end < 0} {
    error "$file holds no macro $macro"
  }
  set body [string range $text $start $end]
  if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $body -> width height]} {
    error "$file: $macro has no SIZE"
  }
  if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $body -> obstructions]} {
    error "$file: $macro has no OBS section"
  }
  set covered {}
  set layer ""
  foreach line [split $obstructions "\n"] {
    if {[regexp {LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    }
    if {$layer eq $layer_name && [regexp {RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x1 y1 x2 y2]} {
      if {$x1 > 0 || $x2 < $width} {
        error "$file: $layer_name obstruction of $macro at y $y1 spans only part of its width"
      }
      lappend covered [list $y1 $y2]
    }
  }
  set lanes {}
  set bottom 0.0
  foreach band [lsort -real -index 0 $covered] {
    lassign $band low high
    if {$low > $bottom} {
      lappend lanes [list $bottom $low]
    }
    set bottom [expr {max($bottom, $high)}]
  }
  if {$bottom < $height} {
    lappend lanes [list $bottom $height]
  }
  return $lanes
}

# Straps of VDD and VSS on a layer that cross the given instances, held to
# the centres of the instances' lanes ({bottom top} in um from each
# instance's origin). Returns the number of crossings and a list of
# findings, one for each strap whose centre lies more than tolerance um from
# every lane centre.
proc lane_strap_findings {instance_names lanes layer_name tolerance} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set centres [lmap lane $lanes { expr {([lindex $lane 0] + [lindex $lane 1]) / 2} }]
  set crossings 0
  set findings {}
  foreach name $instance_names {
    set inst [$block findInst $name]
    lassign [inst_box $inst] llx lly urx ury
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
            continue
          }
          set low [expr {double([$wire yMin]) / $dbu - $lly}]
          set high [expr {double([$wire yMax]) / $dbu - $lly}]
          if {$high <= 0 || $low >= $ury - $lly || [$wire xMax] <= $llx * $dbu || [$wire xMin] >= $urx * $dbu} {
            continue
          }
          incr crossings
          set centre [expr {($low + $high) / 2}]
          set nearest [tcl::mathfunc::min {*}[lmap lane_centre $centres { expr {abs($centre - $lane_centre)} }]]
          if {$nearest > $tolerance} {
            lappend findings [format "%s %s strap at %.3f um over %s, %.3f um from a lane centre" \
              $net_name $layer_name $centre $name $nearest]
          }
        }
      }
    }
  }
  list $crossings $findings
}

# A pin table: name, layer, centre x and y, width and height in um, one pin
# a line, with comment lines
proc read_pin_table {file} {
  set table {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend table $line
  }
  close $channel
  return $table
}

# Names of the table's pins whose first shape in the block is not where the
# table puts it, within 1 nm: the pin placer moves a pin onto the die's edge,
# so a pin table written from another outline comes out moved
proc pins_off_table {block table} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set found {}
  foreach row $table {
    lassign $row name layer x y width height
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set placed [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
    foreach want [list $x $y $width $height] got $placed {
      if {abs($want - $got) > 0.001} {
        lappend found $name
        break
      }
    }
  }
  return $found
}
