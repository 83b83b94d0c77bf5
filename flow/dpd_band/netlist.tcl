# dpd_band netlist of a stage's database, for the equivalence check

source flow/dpd_band/setup.tcl
source flow/common/read.tcl

read_kit
read_db $::env(NETLIST_DATABASE)

# Fill, decap, tap, end cap and diode cells
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP*}
set physical_masters {}
set physical_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  foreach type $physical_types {
    if {[string match $type [$master getType]]} {
      lappend physical_masters [$master getName]
      incr physical_count
      break
    }
  }
}
set physical_masters [lsort -unique $physical_masters]

if {[llength $physical_masters]} {
  write_verilog -remove_cells $physical_masters $::env(NETLIST_OUT)
} else {
  write_verilog $::env(NETLIST_OUT)
}
set written [expr {[llength [get_cells *]] - $physical_count}]
puts "netlist: $written instances written, $physical_count physical-only left out"
