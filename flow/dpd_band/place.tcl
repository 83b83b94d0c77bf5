# dpd_band placement

source flow/dpd_band/setup.tcl
foreach script [lsort [glob flow/common/*.tcl]] {
  source $script
}
set stage_start [clock seconds]
set reports $build/place
file mkdir $reports

read_stage floorplan
set_routing_layers -signal $signal_layers

# Global placement
global_placement -timing_driven -density $place_density
puts "global placement done at [stage_time] s"
check_macros

# Scan chains by location
set scan_masters [lmap {plain scan} $scan_pairs { set scan }]
set chains [stitch_scan_chains $scan_masters $scan_in_ports $scan_out_ports $scan_sync_first_stages \
  $scan_enable_port $scan_out_gate]
write_scan_chains $chains $reports/chains.txt
puts "scan chains: [join [lmap chain $chains { llength $chain }] { and }] flops"

# Port buffers
# scan_en is held by case analysis, which buffer_ports skips, and keeps the
# tree that repair_design gives it.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# Design rule repair, which also buffers scan_en
estimate_parasitics -placement
repair_design
puts "repair_design done at [stage_time] s"

# Spare cells
set cell_count [llength [get_cells *]]
set spares [add_spare_cells [expr {round($spare_share * $cell_count)}] $spare_cells $spare_tie spare]
puts "spares: $spares gates for $cell_count cells"

# Detailed placement
detailed_placement
check_placement -verbose
puts "detailed placement done at [stage_time] s"

# Timing with ideal clocks
estimate_parasitics -placement
check_constraints
report_stage_timing $reports
save_stage place
set worst [sta::worst_slack -max]
puts [format "place: %d s, worst setup slack %.3f ns" [stage_time] $worst]
if {$worst < $worst_slack_limit} {
  error [format "worst setup slack %.3f ns is below %.3f ns" $worst $worst_slack_limit]
}
