# Routing of the nets that the metal-only change touched, every other wire held

# The router moves neighbours and clock trunks even where their wires are
# fixed, so this runs in a scratch session from the patched DEF: every other
# net turns special, its wires special shapes the router only avoids, and
# only the changed nets are routed. Their wires go back into the patched
# DEF afterwards (scripts/eco_splice.py).
source flow/thornback_dpd/setup.tcl
source flow/common/save.tcl
set stage_start [clock seconds]
set out $::env(ECO_OUT)

read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def $out/$design.def
set block [ord::get_db_block]

set changed {}
set in [open $out/changed_nets.txt]
while {[gets $in name] >= 0} {
  dict set changed $name 1
}
close $in

# Held nets as special shapes
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held: $held nets, $shapes shapes"

# Metal1 to Metal3 only, so that the upper masks stay as they are
set routing_layers $::env(ECO_LAYERS)
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment Metal1-Metal3 0.3
global_route -verbose
lassign [split $routing_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $out/route_drc.rpt -verbose 1

# Only the routed nets' wires are taken from here
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $out/routed_scratch.def
puts [format "route: %d s" [stage_time]]
