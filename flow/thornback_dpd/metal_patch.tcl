# Metal-only change on the final top: spare gates rewired by the patch table

source flow/thornback_dpd/setup.tcl
foreach script [lsort [glob flow/common/*.tcl]] {
  source $script
}
set stage_start [clock seconds]
set out $::env(ECO_OUT)
file mkdir $out

read_kit
read_db $::env(ECO_START)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Names as the database keeps them, with the netlist's escapes
proc find_named {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# Patch table
set changed {}
set rows 0
set in [open $::env(ECO_PATCH)]
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line inst_name pin_name net_name
  set inst [find_named Inst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "patch: $inst_name has no pin $pin_name"
  }
  set net [find_named Net $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "patch: no net $net_name, and only eco_* nets are new"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend changed [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend changed [$net getName]
  incr rows
}
close $in
set changed [lsort -unique $changed]

# The patch adds, removes and moves no cell
if {[llength [$block getInsts]] != $cells_before} {
  error "patch: the cell count moved from $cells_before to [llength [$block getInsts]]"
}

# Nets whose pins changed lose their wires, and are routed again
set unrouted 0
set names [open $out/changed_nets.txt w]
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
  puts $names $name
}
close $names
puts "patch: $rows pins rewired, [llength $changed] nets changed, $unrouted of them had wires"

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
puts [format "patch: %d s" [stage_time]]
