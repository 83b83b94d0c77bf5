# Traces the top's scan chains in a database from each scan_in port to its
# scan_out port and compares them with the chain order that placement wrote.
# Fails on a break, a fork, an order that differs, a chain that ends on a
# synchronizer's first stage, or a hop between clocks other than the lockup
# latch's from clk to reg_clk. CHAIN_DB and CHAIN_ORDER name the inputs.

source flow/thornback_dpd/setup.tcl
foreach script [lsort [glob flow/common/*.tcl]] {
  source $script
}
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_db $::env(CHAIN_DB)
set block [ord::get_db_block]
set failures {}

# Whether the gate's input other than PIN comes from PORT through buffers
# and an even number of inverters, as a scan output's gate takes scan_en
proc other_input_from {inst pin port} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $pin} continue
    set net [$iterm getNet]
    set inverted 0
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return [expr {!$inverted}]
        }
      }
      set source {}
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set source [$driver getInst]
        }
      }
      if {$source eq {} || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$source getMaster] getName] -> kind]} {
        return 0
      }
      set inverted [expr {$inverted ^ ($kind eq "inv")}]
      set net [[$source findITerm A] getNet]
    }
  }
  return 0
}

# Chain elements that a net reaches, through buffers, delay cells and
# inverters: {kind instance pin inverted}
proc chain_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] {} $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$master in $::scan_masters && $pin eq "SCD"} {
        lappend found [list flop [$inst getName] $pin $inverted]
      } elseif {$master eq $::partition_cell && [string match scan_in* $pin]} {
        lappend found [list partition [$inst getName] $pin $inverted]
      } elseif {$master eq $::lockup_cell && $pin eq "D"} {
        lappend found [list latch [$inst getName] $pin $inverted]
      } elseif {[regexp {^sg13g2_and2_\d+$} $master] && [other_input_from $inst $pin $::scan_enable_port]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $inverted]
          }
        }
      } elseif {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1|inv_\d+)$} $master -> kind]} {
        set flip [expr {[string match inv_* $kind] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $flip]
          }
        }
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through the tree's buffers and inverters
# and the clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      return {}
    }
    set source [$driver getInst]
    if {[[$source getMaster] getName] in $::clock_gate_cells} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[set input [single_input $source]] ne {}} {
      set net [$input getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Chain order as placement wrote it
set expected {}
set in [open $::env(CHAIN_ORDER)]
foreach line [split [read $in] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  lassign $line chain position kind element clock
  dict lappend expected $chain [list $kind $element $clock]
}
close $in

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set traced {}
  set inversions 0
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend failures "chain $chain after [llength $traced] elements: [llength $loads] next elements ([join $loads {, }]); a chain passes only buffers, inverters and a scan output gate whose other input is $::scan_enable_port"
      break
    }
    lassign [lindex $loads 0] kind name pin inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain ends at $name"
      }
      break
    }
    set inst [$block findInst $name]
    switch $kind {
      flop {
        set net [[$inst findITerm Q] getNet]
        lappend traced [list flop [string map {\\ {}} $name] [clock_port [$inst findITerm CLK]]]
      }
      latch {
        set net [[$inst findITerm Q] getNet]
        lappend traced [list latch $name [clock_port [$inst findITerm GATE_N]]]
      }
      partition {
        set index [string index $pin end-1]
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        lappend traced [list partition $name/chain$index [clock_port [$inst findITerm clk]]]
      }
    }
    if {[llength $traced] > 10000} {
      lappend failures "chain $chain does not end"
      break
    }
  }

  # Against the written order
  set written [dict get $expected $chain]
  if {$written ne $traced} {
    set first [lsearch -exact [lmap a $written b $traced { expr {$a eq $b} }] 0]
    lappend failures "chain $chain differs from the written order at position $first"
  }

  # Tail and clocks, as traced
  set written $traced
  set last [lindex $written end]
  if {[lindex $last 0] eq "flop" && [matches_any [lindex $last 1] $scan_sync_first_stages]} {
    lappend failures "chain $chain ends on [lindex $last 1]"
  }
  set hops {}
  set previous {}
  foreach entry $written {
    set clock [lindex $entry 2]
    if {$previous ne {} && $clock ne $previous} {
      lappend hops "$previous to $clock before [lindex $entry 1]"
    }
    set previous $clock
  }
  if {[llength $hops] > 1 || ([llength $hops] == 1 && ($chain != $scan_chains - 1
      || ![string match "$scan_clock to $scan_tail_clock *" [lindex $hops 0]]))} {
    lappend failures "chain $chain changes clock: [join $hops {; }]"
  }
  if {[llength $hops] == 1} {
    set at [lsearch -exact [lmap entry $written { lindex $entry 1 }] $lockup_name]
    if {$at < 0 || [lindex $written $at+1 2] ne $scan_tail_clock} {
      lappend failures "chain $chain: the hop from $scan_clock to $scan_tail_clock is not behind $lockup_name"
    }
  }
  puts [format "chain %d: %d elements, %d inverted links, %s" $chain [llength $traced] $inversions \
    [expr {[llength $hops] ? [join $hops {; }] : "one clock"}]]
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts [expr {[llength $failures] ? "scan chains: FAIL" : "scan chains: PASS"}]
exit [expr {[llength $failures] ? 1 : 0}]
