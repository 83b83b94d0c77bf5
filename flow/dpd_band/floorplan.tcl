# dpd_band floorplan

source flow/dpd_band/setup.tcl
foreach script [lsort [glob flow/common/*.tcl]] {
  source $script
}
set stage_start [clock seconds]
set reports $build/floorplan
file mkdir $reports

read_netlist
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Outline from the netlist
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {double([$found getWidth]) / $dbu}]
    set row_height [expr {double([$found getHeight]) / $dbu}]
  }
}
lassign [netlist_area $scan_pairs] cell_area macro_area
lassign $core_size core_width core_height
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > $utilization_max} {
  error [format "cells and SRAMs fill the fixed core to %.1f%%, over %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
}
lassign $core_margin margin_x margin_y
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
puts [format "outline: cells %.1f um2 with scan, macros %.1f um2, core %.2f x %.2f um, %.1f%% full" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# SRAMs
# SRAM 0 and 1 stand on the north and south edges at the west end with their
# pins facing each other, and SRAM 2 stands on the east edge with its pins
# facing west.
set srams [find_macros $sram_pattern]
if {[lsort [dict keys $srams]] ne {0 1 2}} {
  error "expected SRAMs 0, 1 and 2, found [dict keys $srams]"
}
dict for {index inst} $srams {
  set orientation [dict get $sram_orientation $index]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {$orientation in {R90 R270 MXR90 MYR90}} {
    lassign [list $height $width] width height
  }
  switch $index {
    0 { set location [list $core_llx [expr {$core_ury - $height}]] }
    1 { set location [list $core_llx $core_lly] }
    2 { set location [list [expr {$core_urx - $width}] [expr {$core_ury - $height}]] }
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "SRAM $index: [$inst getName] at $location $orientation, pins [pin_edge $inst]"
}

# Keep-outs
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
dict for {index inst} $srams {
  lassign [inst_box $inst] llx lly urx ury
  switch [pin_edge $inst] {
    south { add_placement_blockage $llx [expr {$lly - $sram_pin_band}] [expr {$urx + $sram_halo}] $lly }
    north { add_placement_blockage $llx $ury [expr {$urx + $sram_halo}] [expr {$ury + $sram_pin_band}] }
    west { add_placement_blockage [expr {$llx - $sram_pin_band}] [expr {$lly - $sram_halo}] $llx $ury }
    east { add_placement_blockage $urx [expr {$lly - $sram_halo}] [expr {$urx + $sram_pin_band}] $ury }
  }
}

# Pins
# Every pin stands where release 1.5 put it, outputs on the east edge south
# of SRAM 2 and everything else on the west edge, so that the abstract the
# top and its integrators know does not move. The table was written from
# release 1.5's final DEF, where the pin placer had put them.
set pin_table [read_pin_table $pin_table_file]
set placed_pins {}
foreach row $pin_table {
  lassign $row name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "$pin_table_file: no port $name"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend placed_pins $name
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_pins} {
    error "port [$bterm getName] is not in $pin_table_file"
  }
}
set moved [pins_off_table $block $pin_table]
if {[llength $moved]} {
  error "[llength $moved] pins not where $pin_table_file puts them: [lrange $moved 0 4]"
}
puts "pins: [llength $placed_pins] placed from $pin_table_file, each where it puts them"

# Scan swap and clock gate test enables
set swapped [swap_scan_flops $scan_pairs $scan_enable_port]
set gates [connect_gate_test_enables {sg13g2_slgcp_1} SCE $scan_enable_port]
puts "scan: $swapped flops swapped, $gates clock gate test enables moved to $scan_enable_port"
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails climb straight to the TopMetal1 straps, which are also the
# partition's supply pins. One VDD strap is centred on the VDD! band of the
# turned SRAM, whose Metal4 pins run east-west under the straps.
set turned {}
set upright {}
dict for {index inst} $srams {
  if {[pin_edge $inst] in {south north}} {
    lappend upright "^[string map {. \\.} [$inst getName]]\$"
  } else {
    lappend turned "^[string map {. \\.} [$inst getName]]\$"
    set band [supply_pin_span $inst VDD! x]
  }
}
set band_centre [expr {([lindex $band 0] + [lindex $band 1]) / 2}]
set topmetal1_offset [expr {fmod($band_centre - $topmetal1_width / 2 - $core_llx, $topmetal1_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps lie over the upright SRAMs alone and cross their Metal4
# supply pins. The turned SRAM's pins meet the TopMetal1 straps directly.
define_pdn_grid -macro -name sram_upright -instances $upright
add_pdn_stripe -grid sram_upright -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset [expr {$metal5_pitch / 4}]
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}
define_pdn_grid -macro -name sram_turned -instances $turned
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
pdngen

# Capture rows
# Each SRAM's capture registers are fixed in the rows just past its pin
# band, each beside the output pin that feeds it.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$row getOrient]]
}
set captures {}
foreach inst [$block getInsts] {
  if {![string match $capture_pattern [$inst getName]]} continue
  set net [[$inst findITerm D] getNet]
  set source {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq [[dict get $srams 0] getMaster]} {
      set source $iterm
    }
  }
  if {$source eq {}} {
    error "capture register [$inst getName] is not fed by an SRAM output"
  }
  set pin [$source getBBox]
  dict lappend captures [[$source getInst] getName] \
    [list $inst [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
}

dict for {index sram} $srams {
  if {![dict exists $captures [$sram getName]]} {
    error "SRAM $index has no capture registers"
  }
  lassign [inst_box $sram] llx lly urx ury
  set edge [pin_edge $sram]
  set lanes {}
  foreach row $rows {
    lassign $row row_llx row_lly row_urx row_ury orient
    set center [expr {($row_lly + $row_ury) / 2}]
    switch $edge {
      south { set gap [expr {$lly - $row_ury}]; set reach [expr {$lly - $center}] }
      north { set gap [expr {$row_lly - $ury}]; set reach [expr {$center - $ury}] }
      default { set gap 0; set reach 0 }
    }
    if {$edge in {south north}} {
      if {$gap >= $sram_pin_band && $reach <= $capture_reach - $row_height / 2} {
        lappend lanes [list $reach [expr {max($row_llx, $llx)}] [expr {min($row_urx, $urx)}] $row_llx $row_lly $orient]
      }
    } elseif {$edge eq "west" && $center > $lly && $center < $ury && $row_urx >= $llx - $sram_pin_band} {
      lappend lanes [list $center $row_llx [expr {$llx - $sram_pin_band}] $row_llx $row_lly $orient]
    }
  }

  set placed 0
  if {$edge eq "east"} {
    error "SRAM $index faces east, which the capture rows do not cover"
  }
  if {$edge in {south north}} {
    # Along a horizontal pin edge, each register takes the free place nearest
    # its pin in the closest row that has one.
    set lanes [lsort -real -index 0 $lanes]
    set free [lmap lane $lanes { lindex $lane 1 }]
    foreach capture [lsort -real -index 1 [dict get $captures [$sram getName]]] {
      lassign $capture inst target
      set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
      set best {}
      foreach lane $lanes start $free number [lsearch -all $lanes *] {
        lassign $lane reach low high origin row_y orient
        set x [expr {max($start, $target - $width / 2)}]
        set x [expr {$origin + ceil(($x - $origin) / $site_width - 1e-6) * $site_width}]
        if {$x + $width > $high} continue
        set cost [expr {abs($x + $width / 2 - $target) + 4 * $reach}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $number $x $row_y $orient]
        }
      }
      if {$best eq {}} {
        error "no room for [$inst getName] beside SRAM $index"
      }
      lassign $best cost number x row_y orient
      lset free $number [expr {$x + $width}]
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
      $inst setPlacementStatus FIRM
      incr placed
    }
  } else {
    # Along the vertical pin edge of the turned SRAM, one register per row,
    # in the row nearest its pin.
    set taken {}
    foreach capture [lsort -real -index 2 [dict get $captures [$sram getName]]] {
      lassign $capture inst pin_x target
      set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
      set best {}
      foreach lane $lanes {
        lassign $lane center low right origin row_y orient
        if {$row_y in $taken} continue
        if {$best eq {} || abs($center - $target) < abs([lindex $best 0] - $target)} {
          set best $lane
        }
      }
      if {$best eq {}} {
        error "no room for [$inst getName] beside SRAM $index"
      }
      lassign $best center low right origin row_y orient
      set x [expr {$origin + floor(($right - $width - $origin) / $site_width + 1e-6) * $site_width}]
      if {$llx - $x - $width / 2 > $capture_reach} {
        error "[$inst getName] is too wide to sit within $capture_reach um of SRAM $index"
      }
      lappend taken $row_y
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
      $inst setPlacementStatus FIRM
      incr placed
    }
  }
  puts "SRAM $index: $placed capture registers fixed along its $edge pin edge"
}

# Checks and reports
check_macros
check_macro_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_constraints
report_design_area > $reports/area.txt
report_design_area
save_stage floorplan
puts "floorplan: [stage_time] s"
