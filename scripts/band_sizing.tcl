# Cells and area of the dpd_band netlist named by SIZING_NETLIST, flops as scan twins

source flow/dpd_band/setup.tcl
source flow/common/read.tcl
source flow/common/floorplan.tcl
set netlist $::env(SIZING_NETLIST)
read_kit
read_verilog $netlist
link_design $design

set cells 0
set flops 0
set macros 0
set plain_area 0.0
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set flop_masters [dict keys [dict create {*}$scan_pairs]]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr cells
  if {[$master getName] in $flop_masters} {
    incr flops
  }
  set plain_area [expr {$plain_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lassign [netlist_area $scan_pairs] scan_area macro_area
# The sizing rule of the outline: 54% full, 1.5 times as wide as high
set utilization 0.54
set aspect_ratio 1.5
set core_area [expr {($scan_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
puts "netlist $netlist"
puts "cells $cells"
puts "flops $flops"
puts "macros $macros"
puts [format "cell_area_um2 %.1f" $plain_area]
puts [format "cell_area_scan_um2 %.1f" $scan_area]
puts [format "macro_area_um2 %.1f" $macro_area]
puts [format "core_um %.1f x %.1f" [expr {$core_height * $aspect_ratio}] $core_height]
