# dpd_band clock tree, timing and hold repair

source flow/dpd_band/setup.tcl
foreach script [lsort [glob flow/common/*.tcl]] {
  source $script
}
source $::env(LAYOUT_HOOKS)
set stage_start [clock seconds]
set reports $build/clock
file mkdir $reports

read_stage_corners place
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# SRAMs off the tree
# The tree builder would put the SRAMs on a macro branch of their own near
# the root. They are hung on their capture registers' branches once the tree
# stands.
set srams [find_macros $sram_pattern]
set captures [macro_capture_registers $capture_pattern]
dict for {index inst} $srams {
  if {![dict exists $captures [$inst getName]]} {
    error "SRAM $index has no capture registers"
  }
  detach_clock_pin [$inst getName] $sram_clock_pin
}

# Tree
build_clock_tree $clock_cluster_size $clock_max_skew $clock_max_slew
estimate_parasitics -placement
puts "tree built at [stage_time] s"

# SRAMs on their capture branches
dict for {index inst} $srams {
  lassign [hang_on_register_branch [$inst getName] $sram_clock_pin [dict get $captures [$inst getName]] \
    $sram_clock_buffers $sram_lead_aim slow $clock_max_fanout] buffer cell lead
  puts [format "SRAM %s: clock through %s (%s), lead %.3f ns at the slow corner" $index $buffer $cell $lead]
}
detailed_placement

# Trunk rule
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunks [clock_trunk_names $clock_port $clock_gate_cells]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net $net
}
puts "clock_trunk rule on [llength $trunks] nets"

# Constraints after the tree
# The port budgets now count from the registers' mean arrival. scan_en is
# left free, so that the shift paths between flops get their hold repair.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
free_scan_enable $scan_enable_port scan_out*
estimate_parasitics -placement
report_clock_tree $reports/tree_before_repair.txt $srams $captures

# Setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
set cells_before [llength [get_cells *]]
repair_timing -hold -hold_margin $hold_margin
set hold_added [expr {[llength [get_cells *]] - $cells_before}]
set_dont_use $dont_use
puts "hold repair added $hold_added cells at [stage_time] s"
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
check_constraints
set clock_findings [report_clock_tree $reports/tree.txt $srams $captures]
report_stage_timing $reports
set summary [open $reports/timing.txt a]
puts $summary "hold_cells $hold_added"
close $summary
save_stage clock
puts [format "clock: %d s, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [stage_time] [sta::worst_slack -max] [sta::worst_slack -min]]
if {[llength $clock_findings]} {
  error "clock tree out of its limits: [join $clock_findings {; }]"
}
