# dpd_band, scan shift mode

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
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

# scan_en is timed in this mode, not held: it is an input on the shift clock
# (below), so its network to every scan-enable pin, clock-gate test enable
# and scan_out gate is checked for setup and hold.

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# Shift runs at the tester's pace, so every port gets half of the 40 ns period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 20.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
# scan_en comes from the tester at most 10 ns after the top's clk pin edge
# and through up to 5 ns of the top's buffers. The partition's registers
# see that edge about 2 ns after the top's pin, so from their mean arrival
# scan_en is 13 ns late at most (plan, scan enable). Each scan_out leaves 2 ns
# for the top's wires and gates on to its scan_out port. These later figures
# override the ones above.
set scan_enable_budget 13.0
set_input_delay {*}$outside -max $scan_enable_budget [get_ports scan_en]
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
set_output_delay {*}$outside -max 22.0 [get_ports scan_out*]
