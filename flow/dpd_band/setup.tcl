# dpd_band layout settings, by stage

set design dpd_band
# The build folder follows make's BUILD, which the Makefile exports.
set build_root [expr {[info exists ::env(BUILD)] && $::env(BUILD) ne "" ? $::env(BUILD) : "build"}]
set build $build_root/dpd_band

# Kit
set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram_cell RM_IHPSG13_1P_256x48_c2_bm_bist
# The views are the platform's, which sign-off reads too, so that the DEF's
# via rules and the timing agree with it. The SRAM's Liberty is the kit's:
# the platform's copy gives A_DOUT a max_capacitance of 6.4e-14 pF, which no
# cell can meet, where the kit's later revision gives 0.064 pF.
set tech_lef $platform/lef/sg13g2_tech.lef
set lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram_cell.lef]
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/libs.ref/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/libs.ref/sg13g2_sram/lib/${sram_cell}_fast_1p32V_m55C.lib]
set typ_libs [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/libs.ref/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib]
set rc_settings $platform/setRC.tcl
set site CoreSite

# Inputs
set netlist $build/synth/$design.v
set sdc_func constraints/dpd_band_func.sdc

# Cells the repairs may not use yet
set dont_use {sg13g2_dlygate4sd* sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}

# Floorplan
# The core is fixed at release 1.5's, so that the outline, pins and abstract
# stay as the top knows them. Release 1.5 sized it to hold the cells, their
# scan twins and the SRAMs at 54%, 1.5 times as wide as high.
set core_size {1122.72 748.44}
set utilization_max 0.56
set pin_table_file flow/dpd_band/pins.tsv
set core_margin {7.68 7.56}
set sram_pattern {^u_store\.u_sram(\d+)\.u_macro$}
set sram_orientation {0 R0 1 MX 2 R270}
# Rows are cut 5 um around each SRAM, and a further placement blockage keeps
# the pin edge clear to 12 um so that its 269 pins can be reached.
set sram_halo 5.0
set sram_pin_band 12.0
set capture_pattern {u_store*capture*}
set capture_reach 30.0

# Pins and layers
set signal_layers Metal1-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set east_pins {out_valid out_frame out_i* out_q*}

# Power grid
# Metal5 straps repeat every 30.24 um for each net, so that one crosses the
# 38.8 um VDD! band of an upright SRAM whatever the offset.
set rail_width 0.44
set metal5_width 1.6
set metal5_pitch 30.24
set topmetal1_width 2.2
set topmetal1_pitch 37.8

# Scan
set scan_pairs {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
set scan_in_ports {scan_in[0] scan_in[1]}
set scan_out_ports {scan_out[0] scan_out[1]}
# Each scan output is its chain's last Q gated by scan_en
set scan_out_gate sg13g2_and2_2
# First stages of synchronizers, which may not end a chain. The partition
# has none.
set scan_sync_first_stages {}

# Placement
set place_density 0.62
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
# IHP's Liberty limits every fanout to 8, clock nets too. Nets above the
# leaves run on Metal4 and Metal5 at twice the width and spacing.
set clock_port clk
set clock_gate_cells {sg13g2_slgcp_1}
set clock_trunk_layers Metal4-Metal5
set clock_cluster_size 8
set clock_max_fanout 8
set clock_max_skew 0.3
set clock_max_slew 0.2
set sram_clock_pin A_CLK
# Each SRAM clock leads its capture registers by about 0.1 ns, inside the
# 0.2 ns allowed, which shortens the hold repair into the SRAM.
set sram_lead_aim 0.1
set sram_lead_limit 0.2
set sram_clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_spread_limit 0.5
set clock_insertion_limit 2.0
# Hold is repaired to 0.1 ns, which IHP's SRAM inputs needed elsewhere. Their
# 1.1 ns of hold at the slow corner takes the delay cells, which stay barred
# until this step.
set hold_margin 0.1
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Setup is repaired to 0.15 ns. The timing view gives the top a minimum
# period from the worst path inside, timed on the flow's own extraction,
# and repaired to 0 ns that came to 6.752 ns against the 6.666 ns clock.
set setup_margin 0.15

# Routing
# Global-route capacity is cut hardest on the crowded lower layers, which
# halved detailed routing against an even cut on other IHP blocks.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
# Plain fill only, because the decap cells break rule M1.b.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set extraction_rules $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# These rules are nominal. The slow and fast corners scale their capacitance
# by the spread of the kit's maximum and minimum rule sets, as sign-off does.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
# Repair on extracted wires keeps a smaller hold margin than the tree's.
set eco_hold_margin 0.03
# Setup on the corners' extraction is repaired when under 0.15 ns, since
# the fill to come costs the partition's worst path about 0.12 ns when read
# as grounded metal (0.102 ns unfilled, -0.016 ns grounded in release 2.0's
# first full layout). The repair extracts with the nominal rules alone,
# without the slow corner's capacitance scale, and read 0.130 ns where the
# corners' extraction read -0.024 ns, so it aims 0.3 ns above 0.
set eco_setup_aim 0.15
set eco_setup_margin 0.3
# Detailed routing stops after an hour, to end a run that does not converge.
set route_time_limit 3600
# Rounds of rerouting for trunks that the router narrowed
set trunk_rounds 3
