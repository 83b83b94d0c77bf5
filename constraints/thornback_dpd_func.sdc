# thornback_dpd, functional mode

# Clocks
# The grade's clk period is 6.666 ns (150 MHz). Every bound below that
# follows from it is written in clk_period, so a run that sets clk_period
# before reading this file times the 133 MHz grade (7.5 ns) with release
# 1.5's figures.
if {![info exists ::clk_period]} {
  set ::clk_period 6.666
}
create_clock -name clk -period $::clk_period [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Long-life derates
# The design-wide values also cover the timing views of the four partitions.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95

# Design rules
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]

# Functional mode holds the scan flops and clock gates out of shift.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes every reset through its synchronizer, not the scan bypass.
set_case_analysis 0 [get_ports scan_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets on clk
# The budgets count from the mean clk arrival at our registers. Neighbours
# clock their registers on these ports within 0.1 ns of the nominal that the
# interface document gives, and our tree keeps within 0.1 ns of it too, so
# each budget carries 0.2 ns for the two clocks being apart either way.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set neighbour_window 0.2
set sample_inputs [get_ports in_*]
set sample_outputs [get_ports out_*]
set_input_delay {*}$core_side -max [expr {3.0 + $neighbour_window}] $sample_inputs
set_input_delay {*}$core_side -min [expr {-$neighbour_window}] $sample_inputs
set_output_delay {*}$core_side -max [expr {3.4 + $neighbour_window}] $sample_outputs
set_output_delay {*}$core_side -min [expr {-$neighbour_window}] $sample_outputs

# The scan ports carry no data in this mode. Gates with scan_en hold the
# outputs low, but a partition's timing view still has the arc from its
# chain's last flop, so they keep half of the clk period (3.333 ns). scan_out[7] leaves
# the reg_clk tail of its chain and is timed on that side, below.
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -max [expr {$::clk_period / 2}] [get_ports scan_in*]
set_input_delay {*}$core_side -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_side -max [expr {$::clk_period / 2}] $scan_core_outputs
set_output_delay {*}$core_side -min 0.0 $scan_core_outputs

# Port budgets on reg_clk
set register_side [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_side -max 10.0 $register_inputs
set_input_delay {*}$register_side -min 0.0 $register_inputs
set_output_delay {*}$register_side -max 10.0 $register_outputs
set_output_delay {*}$register_side -min 0.0 $register_outputs
set_output_delay {*}$register_side -max [expr {$::clk_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}$register_side -min 0.0 [get_ports {scan_out[7]}]

# Register port crossings
# clk and reg_clk are unrelated. Each crossing is bounded to one clk period
# from launch to capture, without clock latency, and has no hold check.

# The request level enters the core's two-flop synchronizer.
set_max_delay -ignore_clock_latency $::clk_period -from [get_pins {u_register_port.request$*/CLK}] -to [get_pins {u_loader.u_request_sync.stage1_q*/D}]
# Hold is not defined between unrelated clocks; the synchronizer absorbs it.
set_false_path -hold -from [get_pins {u_register_port.request$*/CLK}] -to [get_pins {u_loader.u_request_sync.stage1_q*/D}]

# The held fields stay still from before the request rises until the core's
# acknowledge has crossed back, and the core copies them only once the
# synchronized request is high, two clk edges after the request at least.
# Each quantizer copies the thresholds at the held address on the same edge.
set_max_delay -ignore_clock_latency $::clk_period -from [get_pins {u_register_port.request_write*/CLK u_register_port.request_address*/CLK u_register_port.request_wdata*/CLK}] -to [get_pins {u_loader.write_q*/D u_loader.address_q*/D u_loader.wdata_q*/D g_quantizer*.u_quantizer.threshold_read_bank*/D}]
# Hold is not defined between unrelated clocks; the fields are still when copied.
set_false_path -hold -from [get_pins {u_register_port.request_write*/CLK u_register_port.request_address*/CLK u_register_port.request_wdata*/CLK}] -to [get_pins {u_loader.write_q*/D u_loader.address_q*/D u_loader.wdata_q*/D g_quantizer*.u_quantizer.threshold_read_bank*/D}]

# The core's acknowledge level enters the register side's synchronizer.
set_max_delay -ignore_clock_latency $::clk_period -from [get_pins {u_loader.acknowledge$*/CLK}] -to [get_pins {u_register_port.u_acknowledge_sync.stage1_q*/D}]
# Hold is not defined between unrelated clocks; the synchronizer absorbs it.
set_false_path -hold -from [get_pins {u_loader.acknowledge$*/CLK}] -to [get_pins {u_register_port.u_acknowledge_sync.stage1_q*/D}]

# The read data is set on the same edge as the acknowledge and held while it
# is high, and the register side copies it only after the acknowledge has
# passed its two-flop synchronizer, so it is still when copied.
set_max_delay -ignore_clock_latency $::clk_period -from [get_pins {u_loader.acknowledge_rdata*/CLK}] -to [get_pins {u_register_port.reg_rdata*/D}]
# Hold is not defined between unrelated clocks; the data is still when copied.
set_false_path -hold -from [get_pins {u_loader.acknowledge_rdata*/CLK}] -to [get_pins {u_register_port.reg_rdata*/D}]

# Scan hop from clk to reg_clk
# Chain 7 passes from clk to reg_clk through a lockup latch that the layout
# adds after placement, so the netlist before it has none. The hop carries
# no data in this mode, and is bounded like the crossings above.
if {[llength [get_cells -quiet scan_lockup]]} {
  # The latch's output enters the first reg_clk flop of the chain's tail.
  set_max_delay -ignore_clock_latency $::clk_period -from [get_pins scan_lockup/GATE_N] -to [get_clocks reg_clk]
  # Hold is not defined between unrelated clocks; scan_en holds the flop's data input.
  set_false_path -hold -from [get_pins scan_lockup/GATE_N] -to [get_clocks reg_clk]
}

# Asynchronous resets
# Assertion reaches the synchronizer's flops within one period of its clock.
# Release is synchronized there, so there is no removal check at the pin.

# rst_n clears the core's reset synchronizer.
set_max_delay -ignore_clock_latency $::clk_period -from [get_ports rst_n] -to [get_pins {u_core_reset.stage*/RESET_B}]
# rst_n is asynchronous to clk; its release is synchronized.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_core_reset.stage*/RESET_B}]

# The core's synchronized reset clears the register side's copy of it, and
# through that copy's clear arc it withdraws the request and reaches the
# synchronizer that the handshake reads. Assertion must arrive within a clk
# period, well before the core leaves reset two clk edges after its pin rises.
set_max_delay -ignore_clock_latency $::clk_period -from [get_pins {u_core_reset.stage2_q*/CLK}] -to [get_clocks reg_clk]
# The core reset is asynchronous to reg_clk; its release is synchronized there.
set_false_path -hold -from [get_pins {u_core_reset.stage2_q*/CLK}] -to [get_clocks reg_clk]

# reg_rst_n clears the register side's reset synchronizer.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports reg_rst_n] -to [get_pins {u_register_reset.stage*/RESET_B}]
# reg_rst_n is asynchronous to reg_clk; its release is synchronized.
set_false_path -hold -from [get_ports reg_rst_n] -to [get_pins {u_register_reset.stage*/RESET_B}]
