# thornback_dpd hand-off views at one corner

source flow/thornback_dpd/setup.tcl
foreach script [lsort [glob flow/common/*.tcl]] {
  source $script
}
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_FOLDER)
file mkdir $folder
set abstract_bloat_factors {0 1 2 3 5 10}

# One corner a session, as for the partition's views
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
# The final layout of release 1.3, or of a later metal-only change
set final [expr {[info exists ::env(VIEW_FINAL)] ? $::env(VIEW_FINAL) : "$build/final"}]
read_db $final/$design.odb
set block [ord::get_db_block]

# Abstract
if {$corner eq "slow"} {
  # The supply pins are the TopMetal2 straps. The TopMetal1 straps over the
  # strips carry the same nets, so they become pins too rather than
  # obstructions.
  set topmetal1 [[[ord::get_db] getTech] findLayer TopMetal1]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set count 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $topmetal1} continue
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $topmetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr count
      }
    }
    puts "abstract: $name gets $count TopMetal1 pin shapes beside its TopMetal2 straps"
  }

  # The layout's copy of the partition abstract leaves TopMetal2 open, but
  # each partition fills it between the lanes of the straps. Those bands
  # become obstructions of the top's abstract.
  set topmetal2 [[[ord::get_db] getTech] findLayer TopMetal2]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set lanes [abstract_lanes $partition_abstract $partition_cell TopMetal2]
  set bands 0
  foreach name $partition_order {
    lassign [inst_box [$block findInst $name]] llx lly urx ury
    set bottom 0.0
    foreach lane [concat $lanes [list [list [expr {$ury - $lly}] [expr {$ury - $lly}]]]] {
      if {[lindex $lane 0] > $bottom} {
        odb::dbObstruction_create $block $topmetal2 [expr {round($llx * $dbu)}] \
          [expr {round(($lly + $bottom) * $dbu)}] [expr {round($urx * $dbu)}] \
          [expr {round(($lly + [lindex $lane 0]) * $dbu)}]
        incr bands
      }
      set bottom [lindex $lane 1]
    }
  }
  puts "abstract: $bands TopMetal2 bands of the partitions' fill"

  # Shapes grow by the bloat factor in tracks of their layer and merge, so
  # that a gap narrower than about twice that closes. One abstract is
  # written at each factor, the exact shapes at 0, and each layer takes its
  # obstructions from the largest factor that keeps every track which
  # crosses the block free (scripts/abstract_tracks.py).
  file mkdir $folder/abstract
  foreach factor $abstract_bloat_factors {
    write_abstract_lef -bloat_factor $factor $folder/abstract/${design}_bloat$factor.lef
  }
  set die [$block getDieArea]
  puts [format "abstract: %.2f x %.2f um, %d pins, bloat factors %s" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [llength [$block getBTerms]] $abstract_bloat_factors]
}

# Timing model
# The SDC has no driving cells, which would count into every arc, and no
# case analysis, so that the scan arcs stay in the model. The model's checks
# carry the derates that the SDC sets, while its delays and clock tree paths
# are written underated for the reader's own derates. A derate set after the
# SDC does not reach the model at all.
set ::clock_tree_built 1
read_sdc_strict $::env(VIEW_SDC)
source $rc_settings
restore_cut_resistance $tech_lef
set_propagated_clock [all_clocks]

# The final stage extracted the slow and fast corners. The typical one is
# extracted here from the same database and rules.
set spef $final/parasitics/${design}_$corner.spef
if {![file exists $spef]} {
  set spef [dict get [write_corner_spefs $extraction_rules $folder [list $corner]] $corner]
}
read_spef $spef

# The clock tree paths are set afterwards from flat timing, where the
# partitions' registers are seen (view_latency.tcl).
file mkdir $folder/model
write_timing_model -library_name ${design}_$corner $folder/model/${design}_$corner.lib
puts [format "views %s: %s, worst setup slack %.3f ns, worst hold slack %.3f ns" $corner $spef \
  [sta::worst_slack -max] [sta::worst_slack -min]]
