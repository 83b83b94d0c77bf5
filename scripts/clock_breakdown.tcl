# The clk arrival at its sinks, by stage, at one corner, read flat as
# clock-insertion reads it (late arrivals with derates). Each sink's path is
# traced back to the port; its delay is split into
#   root    the buffer that the clk port drives, and its output wire
#   trunk   the top's cells after it, down to the partition's clk pin or the
#           top register's leaf buffer, and their wires
#   pin     the wire into the partition's first cell
#   tree    the partition's cells above its leaf buffer, and their wires
#   leaf    the leaf buffer (or clock gate) and its net to the sink
# averaged over the sinks of each group: the top's registers by their
# module, each partition's registers, and each partition's SRAM clock pins.
# Writes CHECK_OUT (a table) and CHECK_OUT.csv (the same, one row a group
# and stage, for comparing runs). This is a diagnosis, not a check: it
# fails only where it cannot trace a sink.

source scripts/flat_read.tcl

set corner [check_env CHECK_CORNER]
set report_file [check_env CHECK_OUT]
set sram_cell [check_env CHECK_SRAM_CELL]
set label [check_env CHECK_LABEL $corner]

set wires [read_check_design]
read_check_constraints [check_env CHECK_SDC] $wires
set partitions $::check_partitions

proc late_arrival {pin edge} {
  set time [get_property $pin arrival_max_$edge]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return $time
}

# The leaf driver of the net on a pin, across hierarchy, or {} at the port
proc driver_pin {pin} {
  set net [get_nets -of_objects $pin]
  foreach driver [sta::net_driver_pins $net] {
    if {[get_property $driver is_port]} {
      return {}
    }
    return $driver
  }
  error "no driver on the net of [get_full_name $pin]"
}

# The clock input of a tree cell: A for buffers and inverters, CLK for a
# clock gate
proc clock_input {cell} {
  foreach name {A CLK} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  error "[get_full_name $cell] ([get_property $cell ref_name]) has no clock input"
}

proc partition_of {name} {
  foreach partition $::partitions {
    if {[string first "$partition/" $name] == 0} {
      return $partition
    }
  }
  return {}
}

# Late arrival of the edge that reaches the sink rising: above an odd
# number of inverters that is the falling one
set arrival_cache {}
proc arrival {pin {edge rise}} {
  set key "$edge [get_full_name $pin]"
  if {![dict exists $::arrival_cache $key]} {
    dict set ::arrival_cache $key [late_arrival $pin $edge]
  }
  dict get $::arrival_cache $key
}

proc inverting {cell} {
  regexp {_inv_\d+$} [get_property $cell ref_name]
}

# Stages of one sink: a list of {stage kind delay} where kind is cell or
# wire, and cell stages carry the cell's name

proc sink_stages {sink} {
  # Walk up: sink, its driver, that cell's input, the input's driver ...
  set hops {}
  set load $sink
  set edge rise
  while 1 {
    set driver [driver_pin $load]
    if {$driver eq {}} {
      lappend hops [list port $load $edge]
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend hops [list $driver $load $edge]
    set out_edge $edge
    if {[inverting $cell]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set load [clock_input $cell]
    lappend hops [list cell $load $driver $edge $out_edge]
    if {[llength $hops] > 60} {
      error "no port within 30 cells of [get_full_name $sink]"
    }
  }
  # hops, from the sink up: {driver load} for a wire, {cell input output}
  # for a cell, and {port load} for the port's wire. Reverse, then label.
  set hops [lreverse $hops]
  set cells {}
  foreach hop $hops {
    if {[lindex $hop 0] eq "cell"} {
      lappend cells [get_full_name [get_cells -of_objects [lindex $hop 1]]]
    }
  }
  set root [lindex $cells 0]
  set leaf [lindex $cells end]
  set stages {}
  set port_wire [arrival [lindex $hops 0 1] [lindex $hops 0 2]]
  lappend stages [list port wire $port_wire]
  foreach hop [lrange $hops 1 end] {
    if {[lindex $hop 0] eq "cell"} {
      lassign $hop - input output in_edge out_edge
      set name [get_full_name [get_cells -of_objects $input]]
      set delay [expr {[arrival $output $out_edge] - [arrival $input $in_edge]}]
      set kind cell
      set owner $name
    } else {
      lassign $hop driver load edge
      set delay [expr {[arrival $load $edge] - [arrival $driver $edge]}]
      set kind wire
      set owner [get_full_name [get_cells -of_objects $driver]]
      # A wire into a partition's first cell from the top
      set from [partition_of $owner]
      set to [partition_of [get_full_name [get_cells -of_objects $load]]]
      if {$from eq {} && $to ne {}} {
        lappend stages [list pin wire $delay]
        continue
      }
    }
    if {$owner eq $root} {
      set stage root
    } elseif {$owner eq $leaf} {
      set stage leaf
    } elseif {[partition_of $owner] ne {}} {
      set stage tree
    } else {
      set stage trunk
    }
    lappend stages [list $stage $kind $delay [expr {$kind eq "cell" ? $owner : {}}]]
  }
  return $stages
}

# Groups of sinks
set groups {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set partition [partition_of $name]
  if {$partition ne {}} {
    dict lappend groups "$partition registers" $pin
  } else {
    if {![regexp {^(g_\w+\[\d+\])} $name -> module]} {
      regexp {^([A-Za-z_]+[A-Za-z]|[A-Za-z_]+)} $name -> module
    }
    dict lappend groups "top $module" $pin
  }
}
foreach sram [get_cells -hierarchical -filter "ref_name == $sram_cell"] {
  set pin [get_pins [get_full_name $sram]/A_CLK]
  set partition [partition_of [get_full_name $sram]]
  dict lappend groups "[expr {$partition ne {} ? $partition : {top}}] SRAM clocks" $pin
}

set stage_names {port root trunk pin tree leaf}
set rows {}
set all_registers {}
dict for {group pins} [lsort -stride 2 -index 0 $groups] {
  set sums {}
  foreach stage $stage_names {
    dict set sums $stage cell 0.0
    dict set sums $stage wire 0.0
    dict set sums $stage count 0
  }
  set total 0.0
  foreach pin $pins {
    foreach entry [sink_stages $pin] {
      lassign $entry stage kind delay
      dict set sums $stage $kind [expr {[dict get $sums $stage $kind] + $delay}]
      if {$kind eq "cell"} {
        dict set sums $stage count [expr {[dict get $sums $stage count] + 1}]
      }
    }
    set total [expr {$total + [arrival $pin]}]
    if {![string match "*SRAM*" $group]} {
      lappend all_registers [arrival $pin]
    }
  }
  set count [llength $pins]
  set row [list $group $count [expr {$total / $count}] \
    [expr {double([dict get $sums trunk count]) / $count}] [expr {double([dict get $sums tree count]) / $count}]]
  foreach stage $stage_names {
    lappend row [expr {[dict get $sums $stage cell] / $count}] [expr {[dict get $sums $stage wire] / $count}]
  }
  lappend rows $row
}

# One sink of each group, the latest, cell by cell
set samples {}
dict for {group pins} [lsort -stride 2 -index 0 $groups] {
  set latest [lindex [lsort -real -index 1 [lmap pin $pins { list $pin [arrival $pin] }]] end 0]
  lappend samples "$group: [get_full_name $latest] at [format %.3f [arrival $latest]] ns"
  foreach entry [sink_stages $latest] {
    lassign $entry stage kind delay name
    if {$kind eq "cell"} {
      lappend samples [format "  %-6s %-48s %-22s %6.3f" $stage $name [get_property [get_cells $name] ref_name] $delay]
    } else {
      lappend samples [format "  %-6s %-48s %-22s %6.3f" $stage wire "" $delay]
    }
  }
}

set lines {}
lappend lines "clk arrival by stage, $corner corner, $wires parasitics, late arrivals with derates ($label)"
lappend lines "mean over each group's sinks, ns; c = cell delay, w = wire delay; trunk and tree: mean cells on the path"
lappend lines ""
set head [format "%-32s %5s %6s %5s %5s" group sinks mean trunk tree]
foreach stage $stage_names {
  append head [format " %6s %6s" "$stage.c" "$stage.w"]
}
lappend lines $head
set csv [list "label,corner,group,sinks,mean,trunk_cells,tree_cells,[join [lmap stage $stage_names { string cat $stage.cell,$stage.wire }] ,]"]
foreach row $rows {
  set line [format "%-32s %5d %6.3f %5.1f %5.1f" {*}[lrange $row 0 4]]
  foreach value [lrange $row 5 end] {
    append line [format " %6.3f" $value]
  }
  lappend lines $line
  lappend csv [join [concat [list $label $corner [lindex $row 0] [lindex $row 1]] \
    [lmap value [lrange $row 2 end] { format %.4f $value }]] ,]
}
lappend lines ""
lappend lines [format "clk mean arrival at its registers %.3f ns over %d registers" \
  [expr {[tcl::mathop::+ {*}$all_registers] / [llength $all_registers]}] [llength $all_registers]]

lappend lines "" "the latest sink of each group, cell by cell (ns)" {*}$samples

set out [open $report_file w]
puts $out [join $lines "\n"]
close $out
set out [open $report_file.csv w]
puts $out [join $csv "\n"]
close $out
puts [join $lines "\n"]
