# Scan flops and clock gate test enables

# Swaps every flop named in pairs for its scan twin, with SCE on the enable
# port. SCD is tied back to the flop's own Q until the chains are stitched:
# each Q then carries the one SCD load that its chain will add, and no tie
# cells have to be removed later.
proc swap_scan_flops {pairs enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set twins {}
  foreach {plain scan} $pairs {
    dict set twins $plain [$db findMaster $scan]
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    set name [$inst getName]
    set twin [dict get $twins [[$inst getMaster] getName]]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    if {![dict exists $nets Q]} {
      dict set nets Q [odb::dbNet_create $block "${name}_q"]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
  }
  llength $flops
}

# Puts the test enable of every clock gate on the enable port
proc connect_gate_test_enables {gate_cells pin enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $gate_cells} continue
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $enable} {
      $iterm disconnect
      $iterm connect $enable
      incr moved
    }
  }
  return $moved
}

# Centre of an instance in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops in a serpentine over an even number of horizontal strips, so
# that the order starts and ends at the west end of the group
proc serpentine_order {flops} {
  set count [llength $flops]
  if {$count < 2} {
    return $flops
  }
  set points [lmap inst $flops { list $inst {*}[inst_centre $inst] }]
  set ys [lmap point $points { lindex $point 2 }]
  set xs [lmap point $points { lindex $point 1 }]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]

  # A strip about sqrt(3 A / N) high balances the runs along the strips
  # against the zigzag inside them.
  set strip_height [expr {sqrt(3.0 * $width * $height / $count)}]
  set strips [expr {max(2, 2 * int(round($height / $strip_height / 2)))}]
  set strips [expr {min($strips, 2 * ($count / 2))}]

  set sorted [lsort -integer -index 2 $points]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -integer $direction -index 1 [lrange $sorted $first $last]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# Stitches every scan flop into as many chains as there are scan inputs,
# each about the same length and ordered by location. The flops are split
# by height, the lower share going to the lower scan input, and each share
# is threaded in a serpentine. SCD leaves the flop's own Q for the previous
# flop's Q (or the scan input). The scan output's driver, a buffer from the
# RTL's tie, takes GATE_CELL, an AND of the last Q and the scan enable, in
# place of the tie, so that the port stays low outside shift as in the RTL
# and keeps its buffer. No chain ends on a
# flop that matches one of the synchronizer patterns, because its output
# would then reach a port straight from a first stage. Returns the chains as
# lists of instance names, in the order of the scan inputs.
proc stitch_scan_chains {scan_masters in_ports out_ports sync_patterns enable_port gate_cell} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
      lappend flops $inst
    }
  }
  set chains [llength $in_ports]
  if {$chains != [llength $out_ports] || $chains == 0} {
    error "scan inputs and outputs differ in number"
  }
  if {[llength $flops] < 2 * $chains} {
    error "[llength $flops] scan flops for $chains chains"
  }

  # Chains by scan input height, lowest first
  set inputs {}
  foreach port $in_ports out $out_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$block findBTerm $out] eq "NULL"} {
      error "scan port $port or $out not found"
    }
    lappend inputs [list $port $out [[$bterm getBBox] yMin]]
  }
  set inputs [lsort -integer -index 2 $inputs]
  set ranks [lmap input $inputs { lsearch -exact $in_ports [lindex $input 0] }]

  set by_height [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [inst_centre $inst] 1] }]]
  set total [llength $by_height]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [lindex $inputs $chain] in_port out_port
    set share [lrange $by_height [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set order [serpentine_order [lmap entry $share { lindex $entry 0 }]]

    # Tail rule
    set tail [expr {[llength $order] - 1}]
    while {$tail >= 0 && [matches_any [[lindex $order $tail] getName] $sync_patterns]} {
      incr tail -1
    }
    if {$tail < 0} {
      error "every flop of chain $chain is a synchronizer's first stage"
    }
    set order [concat [lrange $order 0 $tail-1] [lrange $order $tail+1 end] [list [lindex $order $tail]]]

    # Links
    set previous [[$block findBTerm $in_port] getNet]
    foreach inst $order {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # The scan output's driver takes the last Q
    set out_net [[$block findBTerm $out_port] getNet]
    set driver {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      error "scan output $out_port has no driver"
    }
    set driver_input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend driver_input $iterm
      }
    }
    if {[llength $driver_input] != 1} {
      error "driver [$driver getName] of $out_port is no buffer"
    }
    set tie_net [[lindex $driver_input 0] getNet]
    gate_buffer_input [lindex $driver_input 0] $previous $enable_port $gate_cell ${out_port}_gate
    remove_idle_ties $tie_net

    dict set result [lindex $ranks $chain] [lmap inst $order { $inst getName }]
  }
  lmap index [lsort -integer [dict keys $result]] { dict get $result $index }
}

# Drives a buffer's input from an AND of DATA and the enable port's net,
# placed at the buffer
proc gate_buffer_input {input data enable_port gate_cell name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer [$input getInst]
  set name [string map {[ _ ] {}} $name]
  set gate [odb::dbInst_create $block [$db findMaster $gate_cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $input disconnect
  $input connect $net
  [$gate findITerm A] connect $data
  [$gate findITerm B] connect [[$block findBTerm $enable_port] getNet]
  [$gate findITerm X] connect $net
  if {[$buffer isPlaced]} {
    lassign [$buffer getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
  return $gate
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Removes a tie cell and its net once nothing reads the net
proc remove_idle_ties {net} {
  if {$net eq "NULL"} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads} return
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Writes the chain order: chain, position from the scan input, flop
proc write_scan_chains {chains file} {
  set out [open $file w]
  puts $out "# chain position flop"
  set chain 0
  foreach order $chains {
    set position 0
    foreach name $order {
      puts $out "$chain $position [string map {\\ {}} $name]"
      incr position
    }
    incr chain
  }
  close $out
}
