# dpd_band, functional mode

# Clock
# The grade's clk period is 6.666 ns (150 MHz); a run that sets clk_period
# before reading this file times the 133 MHz grade (7.5 ns).
if {![info exists ::clk_period]} {
  set ::clk_period 6.666
}
create_clock -name clk -period $::clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# The SRAM's fast view is at -55 C, 15 C colder than the cells' corner, so it
# asks for less hold than the SRAM needs at -40 C. Hold into the SRAMs keeps
# 0.03 ns more for that (plan, timing budget). An uncertainty set on a pin
# takes the place of the clock's there for setup as well as hold, so the
# pins get the clock's setup figure too.
set_clock_uncertainty -setup 0.22 [get_pins -hierarchical */A_CLK]
set_clock_uncertainty -hold 0.08 [get_pins -hierarchical */A_CLK]

# Long-life derates
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95

# Named again on the SRAM so that its derate does not hang on how a tool
# scopes the design-wide one.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */RM_IHPSG13_1P_256x48_c2_bm_bist]

# Design rules
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [get_clocks clk]

# Functional mode holds the scan flops and clock gates out of shift.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# Inputs leave top registers up to 3 mm away, so 3.0 ns of the cycle is spent
# outside. Outputs keep 4.0 ns for the top: out_* still cross the east strip
# before the top's 3.4 ns output delay, and coef_rdata runs back to the loader.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
