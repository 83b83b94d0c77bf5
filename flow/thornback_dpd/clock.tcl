# thornback_dpd clock trees, timing and hold repair

source flow/thornback_dpd/setup.tcl
foreach script [lsort [glob flow/common/*.tcl]] {
  source $script
}
source flow/thornback_dpd/report.tcl
set stage_start [clock seconds]
set reports $build/clock
file mkdir $reports

read_stage_corners place
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set block [ord::get_db_block]

# Trees
# clk runs from the south pin up the west strip. Its sinks are the top's
# registers and the four partition pins, which the builder takes with the
# insertion delay of the partition's view, so the pins end up that much
# ahead of the top's registers.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -apply_ndr none -buf_list $clock_tree_buffers -root_buf $clock_root_strong
puts "trees built at [stage_time] s"

# The root net from a port is held to the fanout limit too. A port that
# drives registers directly got no tree, which sign-off does not pass, and
# one that drives more cells than the limit (the small reg_clk tree) has its
# loads split, south to north, into groups under buffers of their own.
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  set direct 0
  foreach pin $loads {
    if {![regexp {_(buf|inv)_\d+$} [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr direct
    }
  }
  if {!$direct && [llength $loads] <= $clock_max_fanout} continue
  set groups [expr {int(ceil(double([llength $loads]) / $clock_max_fanout))}]
  set by_height [lsort -real -index 1 [lmap pin $loads {
    set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    list $pin [expr {([$box yMin] + [$box yMax]) / 2.0}] [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }]]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $by_height [expr {$group * [llength $loads] / $groups}] \
      [expr {($group + 1) * [llength $loads] / $groups - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members] / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members] / $dbu}]
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap member $members { lindex $member 0 }] \
      -location [list $x $y] -buffer_name ${port}_root$group -net_name ${port}_root${group}_net
  }
  puts "$port: [llength $loads] loads on the port ($direct registers), $groups root buffers added"
}
detailed_placement

# Port pieces
# The router narrows a rule's wire to the default width close to a pin, and
# a port net that leaves its pin sideways stays narrow for micrometres. A
# clock port therefore drives one buffer, whose input is moved straight
# above the pin. Where the port has several loads (the split reg_clk root),
# one more buffer goes between them and the pin.
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  if {[llength $loads] > 1} {
    insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads \
      -buffer_name ${port}_pin_buffer -net_name ${port}_pin_net
    puts "$port: [llength $loads] loads now behind ${port}_pin_buffer"
  }
}
# Root strength
# The builder's root buffer at the clk pin drives the trunk up the strip,
# about 0.34 pF. At buf_8 it took 0.32 ns where buf_16 takes 0.19 ns, which
# put every register of the tree that much later. Every sink shares it, so
# the skew stays as built.
set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_cell [[$root getMaster] getName]
if {$root_cell ne $clock_root_strong} {
  $root swapMaster [[ord::get_db] findMaster $clock_root_strong]
  puts "clk: [$root getName] from $root_cell to $clock_root_strong"
}

# The pins stay where the floorplan put them, so each pin's one buffer is
# moved to the site that brings its input closest above the pin, in the
# core's first row for a pin on the south edge, and is held there while the
# other cells are legalized around it. Left where the builder put it, the
# clk root stood 242 um north of its pin in release 1.5's first layout on
# release 1.3's outline, and that port wire took 0.129 ns of the latency.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} continue
  set iterm [lindex $loads 0]
  set inst [$iterm getInst]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set input_box [$iterm getBBox]
  set shift [expr {([$pin_box xMin] + [$pin_box xMax] - [$input_box xMin] - [$input_box xMax]) / 2}]
  set shift [expr {$site_width * round(double($shift) / $site_width)}]
  lassign [$inst getLocation] x y
  set die [$block getDieArea]
  if {[$pin_box yMin] == [$die yMin]} {
    set core_bottom [[$block getCoreArea] yMin]
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $core_bottom} {
        $inst setOrient [$row getOrient]
      }
    }
    set y $core_bottom
  }
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus FIRM
  puts "$port: [$inst getName] moved by [expr {$shift / double($dbu)}] um to line up with the pin"
}
detailed_placement
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} continue
  set input_box [[lindex $loads 0] getBBox]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set offset [expr {([$pin_box xMin] + [$pin_box xMax] - [$input_box xMin] - [$input_box xMax]) / 2.0 / $dbu}]
  if {abs($offset) > 0.5 * $site_width / $dbu} {
    error "$port: its buffer's input lies [format %.3f $offset] um beside the pin after legalizing"
  }
  [[lindex $loads 0] getInst] setPlacementStatus PLACED
  puts [format "%s: pin at x %.2f um, its buffer's input %.2f um beside it" $port \
    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] $offset]
}

# Root wire
# The root buffer's wire runs up the strip to the tree's first level, 1.7 mm
# north in release 2.0's layouts, and took 0.120 ns at the slow corner and
# 0.088 ns at the fast one.
# Wire keeps 0.78 of its slow delay at the fast corner where the tree's
# cells keep 0.39, so that wire pulled the tree's fast-to-slow ratio up
# toward 0.46, where the interface's nominals are 0.41. A buffer halfway
# along it halves the wire's delay for a cell's, which raises the slow
# latency more than the fast one, and the closing stage's aim then takes
# the difference back from the partitions' chains.
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} { set root_net [$iterm getNet] }
}
set root_loads {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] - load_x load_y
    set sum_x [expr {$sum_x + $load_x}]
    set sum_y [expr {$sum_y + $load_y}]
  }
}
set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]
lassign [$root getLocation] root_x root_y
set middle [list [expr {($root_x + $sum_x / [llength $root_loads]) / 2.0 / $unit}] \
  [expr {($root_y + $sum_y / [llength $root_loads]) / 2.0 / $unit}]]
set repeater [insert_buffer -buffer_cell $clock_root_strong -load_pins $root_loads -location $middle \
  -buffer_name clk_root_repeater -net_name clk_root_repeater_net]
foreach iterm [[$block findInst [get_full_name $repeater]] getITerms] {
  if {[$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
}
detailed_placement
puts [format "clk: %s halfway up the root wire at %.1f, %.1f um, driving %d loads" \
  [get_full_name $repeater] {*}$middle [llength $root_loads]]

# Partition pins
# The builder leaves the partitions' registers up to 0.4 ns ahead of the
# top's, as it balances the pins on an estimate of the views' delay. Each pin
# therefore gets a short chain of buffers beside it, as long and as strong
# as brings the mean of its registers, by the view, closest to the aim, a
# little ahead of the mean arrival at the top's own registers. The tree's
# limits are held at the slow corner.
estimate_parasitics -placement
set partition_aim [expr {[own_clock_mean clk slow] + $partition_clock_aim}]
set partition_buffers {}
foreach name $partition_order {
  set pin [get_pins $name/$partition_clock_pin]
  set box [[[$block findInst $name] findITerm $partition_clock_pin] getBBox]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($dbu) - 2 * $partition_halo}] [expr {[$box yMin] / double($dbu)}]]
  set chain {}
  set error [expr {$partition_aim - [partition_centre $pin slow]}]
  while {[llength $chain] < $partition_clock_stages} {
    set buffer [insert_buffer -buffer_cell [lindex $partition_clock_buffers end] -load_pins $pin \
      -location $location -buffer_name ${name}_clock[llength $chain] -net_name ${name}_clock[llength $chain]_net]
    lappend chain [$block findInst [get_full_name $buffer]]
    estimate_parasitics -placement
    set after [expr {$partition_aim - [partition_centre $pin slow]}]
    if {abs($after) >= abs($error)} {
      break
    }
    set error $after
  }

  # The last buffer of the chain takes the size that comes closest
  set last [lindex $chain end]
  set best {}
  foreach cell $partition_clock_buffers {
    $last swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set error [expr {$partition_aim - [partition_centre $pin slow]}]
    if {$best eq {} || abs($error) < abs([lindex $best 1])} {
      set best [list $cell $error]
    }
  }
  $last swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  foreach buffer $chain {
    $buffer setPlacementStatus PLACED
    lappend partition_buffers [$buffer getName]
  }
  puts [format "%s: %d clock buffers at its pin, the last %s, registers' middle %.3f ns from the aim" \
    $name [llength $chain] [lindex $best 0] [lindex $best 1]]
}
set_dont_touch [get_cells $partition_buffers]
detailed_placement

# Trunk rule
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunks [top_clock_trunks]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net $net
}
puts "clock_trunk rule on [llength $trunks] nets"
detailed_placement

# Constraints after the tree
# The port budgets now count from the registers' mean arrival. scan_en is
# left free, so that the shift paths between flops get their hold repair.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
report_top_clocks $reports/tree_before_repair.txt

# Setup and hold at both corners
repair_design
repair_timing -setup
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
set_case_analysis 0 [get_ports $scan_enable_port]
check_top_constraints
unset_case_analysis [get_ports $scan_enable_port]
set clock_findings [report_top_clocks $reports/tree.txt]
report_stage_timing $reports
set summary [open $reports/timing.txt a]
puts $summary "hold_cells $hold_added"
puts $summary "fast_hold_wns [format %.3f [sta::worst_slack -min -scene fast]]"
close $summary
save_stage clock
puts [format "clock: %d s, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [stage_time] [sta::worst_slack -max] [sta::worst_slack -min]]
if {[llength $clock_findings]} {
  error "clock tree out of its limits: [join $clock_findings {; }]"
}
