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

# Port piece
# The router narrows a rule's wire to the default width near a pin. With
# the root buffer a row above its pin, the clk port's wire ran 4.62 um up
# the pin on Metal4 at that width, which the trunk rule does not allow. The
# root buffer is therefore moved to the row that brings its input level with
# the pin, and held there while the other cells are legalized.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set clock_bterm [$block findBTerm $clock_port]
set root_iterms [[$clock_bterm getNet] getITerms]
if {[llength $root_iterms] != 1} {
  error "$clock_port drives [llength $root_iterms] pins, where the tree leaves one"
}
set root_iterm [lindex $root_iterms 0]
set root [$root_iterm getInst]
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
lassign [$root getLocation] root_x root_y
set best {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {$root_x < [$row_box xMin] || $root_x > [$row_box xMax]} continue
  $root setOrient [$row getOrient]
  $root setLocation $root_x [$row_box yMin]
  set input_box [$root_iterm getBBox]
  set offset [expr {abs(([$input_box yMin] + [$input_box yMax]) / 2.0 - $pin_y)}]
  if {$best eq {} || $offset < [lindex $best 0]} {
    set best [list $offset [$row_box yMin] [$row getOrient]]
  }
}
lassign $best offset row_y row_orient
$root setOrient $row_orient
$root setLocation $root_x $row_y
$root setPlacementStatus FIRM
detailed_placement
$root setPlacementStatus PLACED
set input_box [$root_iterm getBBox]
set offset [expr {(([$input_box yMin] + [$input_box yMax]) / 2.0 - $pin_y) / $dbu}]
if {abs($offset) > [lindex $best 0] / $dbu + 0.01} {
  error [format "%s: its root buffer's input lies %.3f um from the pin's level after legalizing" $clock_port $offset]
}
puts [format "%s: root buffer %s moved to its pin's level, input %.3f um off it" $clock_port [$root getName] $offset]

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
