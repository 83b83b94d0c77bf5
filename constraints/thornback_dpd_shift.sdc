# thornback_dpd, scan shift mode

# Clocks
# The tester shifts both clocks from one source, so they are related here
# and the chain's one hop from clk to reg_clk is timed through its lockup latch.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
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

# scan_en is timed in this mode, not held: it is an input on the shift clock
# (below), so its network to every scan-enable pin, clock-gate test enable
# and scan_out gate is checked for setup and hold.
# Shift mode bypasses the reset synchronizers, so the reset pins drive the flops.
set_case_analysis 1 [get_ports scan_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# Shift runs at the tester's pace, so every port gets half of the 40 ns
# period. The tester drives the resets like any other input.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set core_inputs [get_ports {in_* scan_in* rst_n}]
set core_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -max 20.0 $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
# The tester changes scan_en between 2.5 and 10 ns after the clk pin's edge
# (plan, scan enable). The budget counts from the registers' mean arrival,
# as every port's does, which the interface holds between 0.77 and 2.23 ns
# after the pin, so 0 to 10 ns from there holds the tester's window at
# every corner.
set scan_enable_budget 10.0
set_input_delay {*}$core_side -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core_side -min 0.0 [get_ports scan_en]
set_output_delay {*}$core_side -max 20.0 $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs

set register_side [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n}]
# scan_out[7] leaves the reg_clk tail of its chain.
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_input_delay {*}$register_side -max 20.0 $register_inputs
set_input_delay {*}$register_side -min 0.0 $register_inputs
set_output_delay {*}$register_side -max 20.0 $register_outputs
set_output_delay {*}$register_side -min 0.0 $register_outputs

# Register port crossings
if {![info exists ::clk_period]} {
  set ::clk_period 6.666
}
set functional_period $::clk_period
# These paths carry no shift data. They keep their functional bound of one
# clk period of the grade, 6.666 ns, without clock latency and without a hold check, so that shift
# timing adds no hold buffers to them.

# The request level enters the core's two-flop synchronizer.
set_max_delay -ignore_clock_latency $functional_period -from [get_pins {u_register_port.request$*/CLK}] -to [get_pins {u_loader.u_request_sync.stage1_q*/D}]
# No hold check, as in functional mode
set_false_path -hold -from [get_pins {u_register_port.request$*/CLK}] -to [get_pins {u_loader.u_request_sync.stage1_q*/D}]

# The held fields stay still from before the request rises until the core's
# acknowledge has crossed back, and the core copies them only once the
# synchronized request is high, two clk edges after the request at least.
# Each quantizer copies the thresholds at the held address on the same edge.
set_max_delay -ignore_clock_latency $functional_period -from [get_pins {u_register_port.request_write*/CLK u_register_port.request_address*/CLK u_register_port.request_wdata*/CLK}] -to [get_pins {u_loader.write_q*/D u_loader.address_q*/D u_loader.wdata_q*/D g_quantizer*.u_quantizer.threshold_read_bank*/D}]
# No hold check, as in functional mode
set_false_path -hold -from [get_pins {u_register_port.request_write*/CLK u_register_port.request_address*/CLK u_register_port.request_wdata*/CLK}] -to [get_pins {u_loader.write_q*/D u_loader.address_q*/D u_loader.wdata_q*/D g_quantizer*.u_quantizer.threshold_read_bank*/D}]

# The core's acknowledge level enters the register side's synchronizer.
set_max_delay -ignore_clock_latency $functional_period -from [get_pins {u_loader.acknowledge$*/CLK}] -to [get_pins {u_register_port.u_acknowledge_sync.stage1_q*/D}]
# No hold check, as in functional mode
set_false_path -hold -from [get_pins {u_loader.acknowledge$*/CLK}] -to [get_pins {u_register_port.u_acknowledge_sync.stage1_q*/D}]

# The read data is set on the same edge as the acknowledge and held while it
# is high, and the register side copies it only after the acknowledge has
# passed its two-flop synchronizer, so it is still when copied.
set_max_delay -ignore_clock_latency $functional_period -from [get_pins {u_loader.acknowledge_rdata*/CLK}] -to [get_pins {u_register_port.reg_rdata*/D}]
# No hold check, as in functional mode
set_false_path -hold -from [get_pins {u_loader.acknowledge_rdata*/CLK}] -to [get_pins {u_register_port.reg_rdata*/D}]
