# thornback_dpd: the top, with its own logic and four dpd_band partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_throughput_pct"
min = 100

[[goal]]
figure = "bench_latency_cycles"
max = 18

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline at RTL freeze: four partitions in one column with their channels,
# the west strip for the top's own logic and the east strip for the outputs
[[goal]]
figure = "die_area_um2"
max = 4722000
