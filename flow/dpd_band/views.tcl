# dpd_band views for the top at one corner: Liberty and SPEF, and at the
# slow corner the abstract and the netlist too

source flow/dpd_band/setup.tcl
foreach script [lsort [glob flow/common/*.tcl]] {
  source $script
}
set corner $::env(VIEW_CORNER)
set folder $build/views
file mkdir $folder

# One corner a session
# With several corners loaded, every view takes the slow corner's
# clock-to-output, which hides hold misses at the top.
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build/final/$design.odb

# Abstract and netlist, before extraction touches the wires
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  write_verilog -remove_cells $fill_cells $folder/$design.v
}

# The SDC has no driving cells, which write_timing_model would count into
# every arc, and no case analysis, so that the shift arcs stay in the view.
set ::clock_tree_built 1
read_sdc_strict $::env(VIEW_SDC)
source $rc_settings
restore_cut_resistance $tech_lef
set_propagated_clock [all_clocks]
set spef [dict get [write_corner_spefs $extraction_rules $folder [list $corner]] $corner]
read_spef $spef

write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib
source flow/views/clock_mean.tcl
write_register_clock_mean $clock_port $folder/${design}_$corner.clock
puts [format "views %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
