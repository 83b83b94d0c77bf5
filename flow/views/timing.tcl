# Timing view of a hardened partition at one corner, for the top
# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.

source flow/common/read.tcl
set corner $::env(VIEW_CORNER)
read_db $::env(VIEW_DATABASE)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]

# A database with a clock tree gives the view its insertion delay. The clock
# port then drives a few tree cells where a placed database drives every
# register.
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_loads <= 8}]
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC)
restore_cut_resistance $::env(VIEW_TECH_LEF)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Wires: extracted once routed, else estimated from the cells' places. The
# extraction rules are nominal, so the corner's capacitance is scaled by the
# spread of the kit's maximum and minimum rule sets.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set cells 0
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$routed} {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set spef [file rootname $::env(VIEW_OUT)].spef
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $spef.nominal
  set in [open $spef.nominal]
  set text [read $in]
  close $in
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "$spef.nominal has no capacitance unit of 1 PF"
  }
  set out [open $spef w]
  puts -nonewline $out $text
  close $out
  file delete $spef.nominal
  read_spef $spef
  puts "view $corner: extracted wires, capacitance scaled by $scale"
} elseif {$placed > $cells / 2} {
  estimate_parasitics -placement
  puts "view $corner: wires estimated from $placed placed cells"
} else {
  puts "view $corner: $placed of $cells cells placed, no wire estimate"
}
puts "view $corner: clock tree [expr {$::clock_tree_built ? {built, propagated} : {not built, ideal}}]"

write_timing_model -library_name [$block getName]_$corner $::env(VIEW_OUT)
source flow/views/clock_mean.tcl
write_register_clock_mean clk [file rootname $::env(VIEW_OUT)].clock
