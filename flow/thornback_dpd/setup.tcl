# thornback_dpd layout settings, by stage

set design thornback_dpd
# The build folder follows make's BUILD, which the Makefile exports.
set build_root [expr {[info exists ::env(BUILD)] && $::env(BUILD) ne "" ? $::env(BUILD) : "build"}]
set build $build_root/thornback_dpd

# Router hooks, where the router has commands of its own
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Kit and partition views
set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set partition_cell dpd_band
# The partition's final views once they are complete, else the top's
# provisional ones; make names the set in PARTITION_VIEWS.
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
} elseif {[file exists $build_root/dpd_band/views/READY]} {
  set partition_views $build_root/dpd_band/views
} else {
  set partition_views $build/views
}
# The platform's LEF files are the ones that sign-off reads the DEF with.
set tech_lef $platform/lef/sg13g2_tech.lef
# The layout stages read the partition's abstract with TopMetal2 open; the
# floorplan reads the lanes of its TopMetal2 fill from the full abstract.
set lefs [list $platform/lef/sg13g2_stdcell.lef $partition_views/${partition_cell}_layout.lef]
set partition_abstract $partition_views/$partition_cell.lef
set slow_libs [list \
  $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $partition_views/${partition_cell}_slow.lib]
set fast_libs [list \
  $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $partition_views/${partition_cell}_fast.lib]
set rc_settings $platform/setRC.tcl
set site CoreSite

# Inputs
set netlist $build/synth/$design.v
set sdc_func constraints/thornback_dpd_func.sdc

# Cells the repairs may not use yet
set dont_use {sg13g2_dlygate4sd* sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}

# Floorplan
# The partitions stand in one column, chain 0 band 0 at the south. The west
# strip holds the top's own cells, with their scan twins, at 54%. The
# partitions close every routing layer, so all vertical wires of the top run
# on Metal2 and Metal4 in that strip. At 54% they fit once each chain has its
# own copy of the logic that synthesis shared between the quantizers and each
# threshold's comparator stands in a slice beside its flops (floorplan.tcl;
# the strip's demand by net group is in the run record of release 1.3).
# The east strip holds the output buffers and one pair of TopMetal1 straps.
set partition_order {u_chain0_band0 u_chain0_band1 u_chain1_band0 u_chain1_band1}
set strip_utilization 0.54
# The outline is release 1.3's, so that the LEF and the pins stay as they
# are: the west strip keeps the 169.92 um that 54% gave then. Release 1.5's
# own cells, with the absent-index logic that release 1.4 made of spares,
# would round up to 171.36 um at 54%, so they fill the fixed strip to 54.3%.
# The floorplan stops past 55%, where a wider strip and a new outline must be
# weighed.
set west_strip_width 169.92
set strip_utilization_max 0.55
set channel 20.0
set partition_halo 4.8
set core_margin {10.08 11.34}

# Placement regions of the west strip, south to north, found from register
# names (region_of in floorplan.tcl). Logic joins the region of most of its
# neighbours over nets of up to region_net_pins pins.
# A quantizer's region is cut into slices, one for each threshold with both
# its banks and the logic that reads it alone, band 0's south of the
# quantizer's other registers and band 1's north of them, each nearer the
# stream whose envelope it reads.
proc quantizer_regions {chain} {
  set regions {}
  for {set index 0} {$index < 15} {incr index} {
    lappend regions quantizer${chain}_band0_$index
  }
  lappend regions quantizer$chain
  for {set index 0} {$index < 7} {incr index} {
    lappend regions quantizer${chain}_band1_$index
  }
  return $regions
}
set strip_regions [list south stream0 {*}[quantizer_regions 0] stream1 stream2 {*}[quantizer_regions 1] stream3]
set stream_bits 14
set region_net_pins 16

# Pins and layers
set signal_layers Metal1-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_table_file flow/thornback_dpd/pins.tsv

# Power grid
# TopMetal1 straps run over the strips only; TopMetal2 straps cross the
# whole die and meet the partitions' TopMetal1 supply pins. Their pitch and
# place follow the lanes that the partitions' fill leaves open.
set rail_width 0.44
set topmetal1_width 2.2
set topmetal1_pitch 25.2
set topmetal2_width 2.2
# A strap may stray this far from its lane's centre, which keeps it 3.5 um
# from the partition's fill on either side.
set lane_tolerance 0.5

# Scan
set scan_pairs {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
# Top chain k runs from scan_in[k] through the k-th share of the clk flops,
# counted from the south, into chain k mod 2 of partition k div 2. Chain 7
# then takes the reg_clk flops behind a lockup latch, which opens on the low
# phase of clk, so that its one hop between clocks runs from clk to reg_clk.
set scan_chains 8
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set scan_clock clk
set scan_tail_clock reg_clk
set lockup_cell sg13g2_dllrq_1
set lockup_name scan_lockup
set scan_out_buffer sg13g2_buf_2
# Chain 7 leaves through a gate with scan_en, as the partitions' chains do
set scan_out_gate sg13g2_and2_2
# First stages of synchronizers, which may not end a chain or a chain's part
set scan_sync_first_stages {*_sync.stage1_q* u_core_reset.stage1_q* u_register_reset.stage1_q* u_core_reset_seen.stage1_q*}
set clock_gate_cells {sg13g2_slgcp_1}

# Placement
set place_density 0.60
set spare_share 0.01
set spare_cells {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_a21oi_1}
set spare_tie sg13g2_tielo
# 5% of the grade's clk period, which the functional SDC sets unless a run
# has set ::clk_period before it
proc grade_clk_period {sdc} {
  if {[info exists ::clk_period]} {
    return $::clk_period
  }
  set in [open $sdc]
  set text [read $in]
  close $in
  if {![regexp -line {^\s*set ::clk_period (\S+)\s*$} $text -> period] || ![string is double -strict $period]} {
    error "$sdc sets no clk_period"
  }
  return $period
}
set worst_slack_limit [expr {-0.05 * [grade_clk_period $sdc_func]}]

# Clock tree
# IHP's Liberty limits every fanout to 8, clock nets too. The tree balances
# the partition clock pins by the insertion delay that their views give, so
# that the partitions' registers and the top's own arrive together. Nets
# above the leaves run on Metal4 and Metal5 at twice the width and spacing.
set clock_ports {clk reg_clk}
set clock_trunk_layers Metal4-Metal5
set clock_cluster_size 8
set clock_max_fanout 8
set clock_root_buffer sg13g2_buf_8
set clock_root_strong sg13g2_buf_16
# Left to choose from every size, the builder put buf_1 and buf_2 at inner
# levels of the top's own tree, 0.3 to 0.47 ns each at the slow corner. On
# release 1.3's outline with release 1.5's cells, buf_8 at the first level
# drove 1.6 mm of trunk in 0.415 ns and the clk mean came out at 2.555 /
# 1.167 ns; with buf_16 alone the builder's tree reads 0.29 ns faster at the
# top's registers on placement estimates.
set clock_tree_buffers {sg13g2_buf_16}
set clock_max_skew 0.25
set clock_max_slew 0.2
set partition_clock_pin clk
set partition_clock_stages 3
# The builder balances the partition pins by the views' latest insertion
# path, so the top's registers end up behind the partitions'. The chains
# aim the mean over all registers, 70% of them in the partitions, at a
# target between the interface's two nominals. The tree's fast-to-slow
# ratio is about 0.44 against the nominals' 0.41, and no cell of the kit is
# below 0.43 (buffers 0.47 to 0.49, delay cells 0.43 to 0.46), so the mean
# sits best near 2.075 / 0.92 ns, about 0.045 ns inside at both corners.
# The clock stage, on placement estimates that read the top's registers
# 0.23 ns early, builds each chain to bring its partition's registers 0.09
# ns ahead of the top's own, which put the mean at 2.041 to 2.066 ns in the
# first layouts. That alone missed once the top's own tree moved by 0.11 ns
# between layouts (2.151 / 0.976 ns). The closing stage, on extracted wires,
# therefore reads the mean at both corners and aims the partitions where
# the mean leaves the most room inside the interface's nominal and
# tolerance at both, taking a chain's fast-to-slow ratio as about 0.45, and
# it adds, drops and sizes chain buffers for that. A chain buffer is about
# 0.28 ns at the slow corner.
set partition_clock_aim -0.09
set clock_nominal {slow 2.13 fast 0.87}
set clock_tolerance 0.10
set chain_ratio 0.45
set partition_clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# Limits, flat over every register and SRAM clock pin
set clock_insertion_limit 5.1
set clock_spread_limit 0.7
set partition_pin_limit 1.5
set hold_margin 0.1
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Routing
# Global-route capacity is cut hardest on the crowded lower layers. The
# strip's vertical wires need most of Metal2 and Metal4, so these are cut
# less than on a partition.
set route_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.1 Metal5 0.1}
set diode_cell sg13g2_antennanp
# Plain fill only: the decap cells break rule M1.b.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set route_iterations 64
set extraction_rules $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# These rules are nominal. The slow and fast corners scale their capacitance
# by the spread of the kit's maximum and minimum rule sets, as sign-off does.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set eco_hold_margin 0.03
# Rounds of repair on extracted wires. A round's reroute can leave a data
# net over its slew: in release 1.5's second layout the second round left an
# inv_1 driving 682 um round crowded gcells to a load 295 um away (1.01 ns).
set eco_rounds 3
# Cells are sized on estimated wires until routing is done, and these read
# the paths that end up worst as much as 0.55 ns too well. A path that met
# there is not sized for speed again, so the closing repair on extracted
# wires aims 0.4 ns past zero.
set eco_setup_margin 0.4
# Rounds of rerouting for trunks that the router narrowed
set trunk_rounds 3
# Reset pins, their clocks and the synchronizer pins that shift mode holds
# to a removal check
set shift_reset_pins {
  rst_n clk u_core_reset.stage*/RESET_B
  reg_rst_n reg_clk u_register_reset.stage*/RESET_B
}

# Checks
# check_setup must be clean but for two findings that sign-off also accepts:
# the asynchronous reset inputs, which have a bound and no input delay, and
# scan outputs driven by a partition whose view has no scan arcs yet.
set asynchronous_inputs {rst_n reg_rst_n}

# Whether a net is driven by a partition pin, through buffers and inverters
proc driven_by_partition {net} {
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {$master eq $::partition_cell} {
      return 1
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return 0
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}
proc check_top_constraints {} {
  with_output_to_variable findings { check_setup -verbose }
  set faults {}
  set open {}
  set kind {}
  foreach line [split $findings "\n"] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {$kind eq "input ports missing set_input_delay" && $name in $::asynchronous_inputs} {
      continue
    }
    if {[string match "unconstrained endpoint*" $kind] && [string match scan_out* $name]
        && [driven_by_partition [get_nets -of_objects [get_ports $name]]]} {
      lappend open $name
      continue
    }
    lappend faults "$kind: $name"
  }
  if {[llength $open]} {
    puts "check_top_constraints: open until the partitions' chains are stitched: [join $open {, }]"
  }
  if {[llength $faults]} {
    puts [join $faults "\n"]
    error "check_setup: [llength $faults] findings"
  }
  puts "check_top_constraints: clean"
}
