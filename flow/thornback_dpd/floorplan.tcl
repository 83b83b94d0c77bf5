# thornback_dpd floorplan

source flow/thornback_dpd/setup.tcl
foreach script [lsort [glob flow/common/*.tcl]] {
  source $script
}
set stage_start [clock seconds]
set reports $build/floorplan
file mkdir $reports

# The constraints are read after the scan swap, which makes the flops anew
read_kit
read_verilog $netlist
link_design $design
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Region of a register by its name, or empty for logic that follows its
# registers. Packed sample and envelope words hold four 14-bit slices, one
# per partition; chain words hold one bit per chain. A chain's armed flag
# stays with its quantizer, which reads it in the swap decision.
proc region_of {name} {
  set name [string map {\\ {}} $name]
  set bits $::stream_bits
  set lanes [expr {$::streams * $bits}]
  switch -regexp -matchvar match -- $name {
    {^u_loader\.armed\[(\d+)\]} { return quantizer[lindex $match 1] }
    {^g_quantizer\[(\d+)\]\.u_quantizer\.bank\d_band(\d)_threshold\[(\d+)\]} {
      lassign $match - chain band bit
      return quantizer${chain}_band${band}_[expr {$bit / $::stream_bits}]
    }
    {^(u_loader|u_register_port|u_core_reset|u_register_reset)\.} { return south }
    {^g_quantizer\[(\d+)\]\.} { return quantizer[lindex $match 1] }
    {^g_estimator\[(\d+)\]\.} { return stream[lindex $match 1] }
    {^(input_i|input_q|partition_i|partition_q|partition_own_envelope|partition_other_envelope)\[(\d+)\]} {
      return stream[expr {[lindex $match 2] / $bits}]
    }
    {^(i_delay|q_delay)\[(\d+)\]} { return stream[expr {[lindex $match 2] % $lanes / $bits}] }
    {^partition_reset_stage\d\[(\d+)\]} { return stream[lindex $match 1] }
    {^(input_valid|input_frame|valid_delay|frame_delay)\[(\d+)\]} { return quantizer[expr {[lindex $match 2] % 2}] }
  }
  return {}
}
set streams [llength $partition_order]

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# Outline
# The column is as tall as the four partitions and their channels. The west
# strip is as wide as the top's own cells need at its utilization over that
# height, or as wide as setup.tcl fixes it, and the east strip holds one pair
# of TopMetal1 straps.
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_object [$lib findSite $site]
  }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set partition_master [$db findMaster $partition_cell]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
lassign [netlist_area $scan_pairs] cell_area macro_area

set pitch [round_up [expr {$partition_height + $channel}] $row_height]
set column_height [round_up [expr {($streams - 1) * $pitch + $partition_height}] $row_height]
set west_width [round_up [expr {$cell_area / $strip_utilization / $column_height}] $site_width]
if {[info exists west_strip_width]} {
  set fixed_utilization [expr {$cell_area / ($west_strip_width * $column_height)}]
  puts [format "outline: west strip fixed at %.2f um, %.2f um at %.0f%%; own cells fill it to %.2f%%" \
    $west_strip_width $west_width [expr {100 * $strip_utilization}] [expr {100 * $fixed_utilization}]]
  if {$fixed_utilization > $strip_utilization_max} {
    error [format "the own cells fill the fixed west strip to %.2f%%, over %.0f%%" \
      [expr {100 * $fixed_utilization}] [expr {100 * $strip_utilization_max}]]
  }
  set west_width $west_strip_width
}
set east_width [round_up [expr {$topmetal1_pitch + $topmetal1_width}] $site_width]
set column_width [round_up [expr {$partition_width + 2 * $partition_halo}] $site_width]
set core_width [expr {$west_width + $column_width + $east_width}]

lassign $core_margin margin_x margin_y
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $column_height}]
set die_urx [expr {$core_urx + $margin_x}]
set die_ury [expr {$core_ury + $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
puts [format "outline: own cells %.1f um2 with scan, partition %.2f x %.2f um" \
  $cell_area $partition_width $partition_height]
puts [format "outline: west strip %.2f, column %.2f, east strip %.2f um wide, %.2f um high" \
  $west_width $column_width $east_width $column_height]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" \
  $core_width $column_height $die_urx $die_ury]

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Partitions
set column_llx [expr {$core_llx + $west_width}]
set partition_llx [expr {$column_llx + ($column_width - $partition_width) / 2}]
set partition_llx [expr {$core_llx + floor(($partition_llx - $core_llx) / $site_width + 1e-9) * $site_width}]
set partition_boxes {}
foreach name $partition_order index [lsearch -all $partition_order *] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "partition $name is not in the netlist"
  }
  set location [list $partition_llx [expr {$core_lly + $index * $pitch}]]
  place_macro -macro_name $name -location $location -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend partition_boxes [inst_box $inst]
  puts "partition $index: $name at $location, pins [pin_edge $inst]"
}

# Keep-outs
# Rows stop short of the partitions, and the channels between them carry
# wires only.
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
foreach lower [lrange $partition_boxes 0 end-1] upper [lrange $partition_boxes 1 end] {
  add_placement_blockage $column_llx [lindex $lower 3] [expr {$column_llx + $column_width}] [lindex $upper 1]
}

# Pins
# The pins are release 1.3's, which integration has in its abstract. Each
# stream enters on the west edge and leaves on the east edge beside its
# partition, a chain's valid and frame enter by the channel between its two
# partitions, and the rest enters on the south edge, with the clock pins
# near the middle where the trunk starts north. The table was written from
# release 1.3's final DEF, where the pin placer and the clock stage had put
# them, and every port must be in it.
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
# The pin placer moves a pin onto the die's edge, so on another outline
# than release 1.3's the table's pins come out moved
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
read_constraints

# Logic shared by the two quantizers
# Synthesis builds a term once where both chains' quantizers compute it
# from the same loader registers: the threshold write path's index decode and
# data terms feed the banks of both chains, and the decode also selects both
# chains' read-back. The quantizers stand some 1,400 um apart in the strip, so
# every such gate ran wires from one to the other. A gate's chains are those
# whose quantizer registers lie in its fan-in or its fan-out. A gate that
# serves both chains, whose fan-in holds at most one, gets a copy for the
# loads that serve chain 1 alone; the original keeps the rest. The copies keep
# the function, and the gates behind them are copied in turn, up to the
# registers that feed both chains. Gates that drive reset, clock or scan
# enable pins are left whole.
proc quantizer_chain_mask {inst} {
  if {[regexp {^quantizer(\d)} [region_of [$inst getName]] -> chain]} {
    return [expr {1 << $chain}]
  }
  return 0
}
proc is_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$outputs == 1 && ![string match sg13g2_tie* [$master getName]]}
}
proc logic_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# Reset, clock and scan enable trees keep one root each
proc drives_control_pin {net} {
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] in {RESET_B CLK SCE rst_n clk scan_en}} {
      return 1
    }
  }
  return 0
}

# Chains reached forward (fan-out) or backward (fan-in) through logic
proc chain_reach {inst direction} {
  upvar #0 chain_reach_memo memo
  set key "$direction [$inst getName]"
  if {[info exists memo($key)]} {
    return $memo($key)
  }
  set memo($key) 0
  set bits 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$direction eq "out" && ![$iterm isOutputSignal]} continue
    if {$direction eq "in" && ![$iterm isInputSignal]} continue
    foreach other [$net getITerms] {
      if {$direction eq "out" && ![$other isInputSignal]} continue
      if {$direction eq "in" && ![$other isOutputSignal]} continue
      set cell [$other getInst]
      if {[is_logic_cell $cell]} {
        set bits [expr {$bits | [chain_reach $cell $direction]}]
      } else {
        set bits [expr {$bits | [quantizer_chain_mask $cell]}]
      }
    }
  }
  set memo($key) $bits
  return $bits
}
proc split_shared_quantizer_logic {} {
  global chain_reach_memo
  array unset chain_reach_memo
  set block [ord::get_db_block]
  set logic {}
  set fanin [dict create]
  set chains [dict create]
  foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} continue
    lappend logic $inst
    set in [chain_reach $inst in]
    dict set fanin [$inst getName] $in
    dict set chains [$inst getName] [expr {$in | [chain_reach $inst out]}]
  }
  set copies 0
  set settled [dict create]
  while {1} {
    set done 0
    foreach inst $logic {
      set name [$inst getName]
      if {[dict get $chains $name] != 3 || [dict get $fanin $name] == 3 || [dict exists $settled $name]} continue
      set net [[logic_output $inst] getNet]
      if {[drives_control_pin $net]} {
        dict set settled $name 1
        continue
      }
      set ready 1
      set chain1_loads {}
      set other_loads 0
      set remaining 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set bits [expr {[is_logic_cell $cell] ? [dict get $chains [$cell getName]] : [quantizer_chain_mask $cell]}]
        if {$bits == 3 && [is_logic_cell $cell] && ![dict exists $settled [$cell getName]] \
            && [dict get $fanin [$cell getName]] != 3} {
          set ready 0
          break
        }
        if {$bits == 2} {
          lappend chain1_loads $load
        } else {
          incr other_loads
          set remaining [expr {$remaining | $bits}]
        }
      }
      if {!$ready} continue
      dict set settled $name 1
      incr done
      if {![llength $chain1_loads] || !$other_loads || [llength [$net getBTerms]]} continue
      set copy [odb::dbInst_create $block [$inst getMaster] ${name}_chain1]
      set copy_net [odb::dbNet_create $block [$net getName]_chain1]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          [$copy findITerm $pin] connect $copy_net
        } elseif {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          [$copy findITerm $pin] connect [$iterm getNet]
        }
      }
      foreach load $chain1_loads {
        $load disconnect
        $load connect $copy_net
      }
      set in [dict get $fanin $name]
      dict set chains $name [expr {$in | $remaining}]
      dict set fanin ${name}_chain1 $in
      dict set chains ${name}_chain1 [expr {$in | 2}]
      dict set settled ${name}_chain1 1
      lappend logic $copy
      incr copies
    }
    if {!$done} break
  }
  return $copies
}
set shared_copies [split_shared_quantizer_logic]
puts "quantizers: $shared_copies shared gates copied for chain 1"

# Regions of the west strip
# The regions steer global placement, which keeps every cell of no region
# out of them, so each region holds its registers with the logic around
# them and together they tile the strip, in order from the south, each as
# tall as its share of the cell area. Placement dissolves them once the
# cells have their places.
set cell_region [dict create]
foreach inst [$block getInsts] {
  set region [region_of [$inst getName]]
  if {$region eq {}} continue
  if {$region ni $strip_regions} {
    error "[$inst getName] falls in unknown region $region"
  }
  dict set cell_region [$inst getName] $region
}
set named [dict size $cell_region]

# Logic that reads one threshold alone, its bank multiplexers and its
# comparator, joins that threshold's slice. By votes the comparators went
# with the envelope's buffers to the south end of the quantizer, and every
# threshold's 14 bits then ran there from its flops.
proc slice_readers {cell_region} {
  set block [ord::get_db_block]
  set owner [dict create]
  dict for {name region} $cell_region {
    if {![string match quantizer*_band*_* $region]} continue
    set queue {}
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {![is_logic_cell $cell]} continue
        set cell_name [$cell getName]
        if {![dict exists $owner $cell_name]} {
          dict set owner $cell_name $region
        } elseif {[dict get $owner $cell_name] eq $region || [dict get $owner $cell_name] eq "many"} {
          continue
        } else {
          dict set owner $cell_name many
        }
        lappend queue [[logic_output $cell] getNet]
      }
    }
  }
  set readers [dict create]
  dict for {name region} $owner {
    if {$region ne "many" && ![dict exists $cell_region $name]} {
      dict set readers $name $region
    }
  }
  return $readers
}
set readers [slice_readers $cell_region]
set cell_region [dict merge $cell_region $readers]
puts "regions: [dict size $readers] cells read one threshold alone and join its slice"

# Logic takes the region that most of its neighbours have taken, one ring
# of cells a round, so that a mux tree stays with the registers it reads.
# Nets of many pins (resets, enables, selects) count for nothing here.
set neighbours [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > $region_net_pins} continue
    foreach pin $pins {
      set other [$pin getInst]
      if {$other ne $inst && ![[$other getMaster] isBlock]} {
        lappend list [$other getName]
      }
    }
  }
  dict set neighbours [$inst getName] $list
}
while {1} {
  set taken {}
  dict for {name list} $neighbours {
    if {[dict exists $cell_region $name]} continue
    set votes [dict create]
    foreach other $list {
      if {[dict exists $cell_region $other]} {
        dict incr votes [dict get $cell_region $other]
      }
    }
    if {![dict size $votes]} continue
    set best {}
    foreach region $strip_regions {
      if {[dict exists $votes $region] && ($best eq {} || [dict get $votes $region] > [dict get $votes $best])} {
        set best $region
      }
    }
    lappend taken $name $best
  }
  if {![llength $taken]} break
  foreach {name region} $taken {
    dict set cell_region $name $region
  }
}

# What is joined only by nets of many pins takes the region of its loads
foreach inst [$block getInsts] {
  if {[dict exists $cell_region [$inst getName]] || [[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set name [[$load getInst] getName]
      if {[$load isInputSignal] && [dict exists $cell_region $name]} {
        dict set cell_region [$inst getName] [dict get $cell_region $name]
        break
      }
    }
    if {[dict exists $cell_region [$inst getName]]} break
  }
}

set members [dict create]
set region_area [dict create]
foreach region $strip_regions {
  dict set members $region {}
  dict set region_area $region 0.0
}
dict for {name region} $cell_region {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  dict lappend members $region $inst
  dict set region_area $region [expr {[dict get $region_area $region] \
    + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set grouped_area [tcl::mathop::+ {*}[dict values $region_area]]
set free_cells [expr {[llength [$block getInsts]] - $streams - [dict size $cell_region]}]
puts [format "regions: %d cells named, %d more by connection, %d left free" \
  $named [expr {[dict size $cell_region] - $named}] $free_cells]

set region_llx $core_llx
set region_urx [expr {$core_llx + $west_width}]
set region_lly $core_lly
# Each boundary sits at its running share of the height, rounded to a row.
# Rounding each of the 51 heights up instead left the last region 73% full.
set running_area 0.0
foreach region $strip_regions {
  if {![llength [dict get $members $region]]} {
    error "no cell falls in region $region"
  }
  set running_area [expr {$running_area + [dict get $region_area $region]}]
  if {$region eq [lindex $strip_regions end]} {
    set region_ury $core_ury
  } else {
    set region_ury [expr {$core_lly + [round_up [expr {$running_area / $grouped_area * $column_height}] $row_height]}]
  }
  set strip_region [odb::dbRegion_create $block $region]
  odb::dbBox_create $strip_region [expr {round($region_llx * $dbu)}] [expr {round($region_lly * $dbu)}] \
    [expr {round($region_urx * $dbu)}] [expr {round($region_ury * $dbu)}]
  set group [odb::dbGroup_create $strip_region $region]
  foreach inst [dict get $members $region] {
    $group addInst $inst
  }
  set box_area [expr {($region_urx - $region_llx) * ($region_ury - $region_lly)}]
  puts [format "region %-10s %5d cells, y %.2f to %.2f um, %.0f%% full" \
    $region [llength [dict get $members $region]] $region_lly $region_ury \
    [expr {100 * [dict get $region_area $region] / $box_area}]]
  set region_lly $region_ury
}

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps run in the lanes that the partitions' fill leaves open,
# VDD and VSS in turn. The partitions stand a whole number of lanes apart,
# so every one of them sees the straps in the same place. The layout's copy
# of the abstract leaves TopMetal2 open, since the grid generator would stop
# every strap at a partition that holds an obstruction there.
set lanes [abstract_lanes $partition_abstract $partition_cell TopMetal2]
foreach lane $lanes {
  if {[lindex $lane 0] <= 0 || [lindex $lane 1] >= $partition_height} {
    error "a TopMetal2 lane of the partition, $lane, reaches its outline"
  }
}
if {[llength $lanes] < 2} {
  error "the partition's abstract leaves [llength $lanes] TopMetal2 lanes open"
}
set lane_centres [lmap lane $lanes { expr {([lindex $lane 0] + [lindex $lane 1]) / 2} }]
set lane_pitch [expr {[lindex $lane_centres 1] - [lindex $lane_centres 0]}]
foreach lower [lrange $lane_centres 0 end-1] upper [lrange $lane_centres 1 end] {
  if {abs($upper - $lower - $lane_pitch) > 0.001} {
    error "the partition's TopMetal2 lanes are not evenly spaced ($lower, $upper)"
  }
}
set lanes_per_pitch [expr {$pitch / $lane_pitch}]
if {abs($lanes_per_pitch - round($lanes_per_pitch)) > 1e-6} {
  error "partitions $pitch um apart are not a whole number of $lane_pitch um lanes apart"
}
set topmetal2_pitch [expr {2 * $lane_pitch}]
# The offset places a strap's centre, from the core's lower edge, where the
# south partition stands.
set topmetal2_offset [expr {fmod([lindex $lane_centres 0], $topmetal2_pitch)}]
puts [format "TopMetal2 straps: %d lanes of the partition, pitch %.2f um, offset %.2f um" \
  [llength $lanes] $topmetal2_pitch $topmetal2_offset]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset [expr {$topmetal1_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
  -spacing [expr {$topmetal2_pitch / 2 - $topmetal2_width}] -offset $topmetal2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The partitions' TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -macro -name partitions -cells $partition_cell
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
pdngen

# Every TopMetal2 strap over a partition must run in the middle of a lane
lassign [lane_strap_findings $partition_order $lanes TopMetal2 $lane_tolerance] crossings findings
if {[llength $findings]} {
  error "[llength $findings] TopMetal2 straps off their lanes: [join [lrange $findings 0 4] {; }]"
}
puts "TopMetal2 straps: $crossings crossings of partitions, each within $lane_tolerance um of its lane's centre"

# Checks and reports
check_macros
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_top_constraints
report_design_area > $reports/area.txt
report_design_area
save_stage floorplan
puts "floorplan: [stage_time] s"
