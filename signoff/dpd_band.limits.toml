# dpd_band: one band of one chain, hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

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
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline at RTL freeze: the core at 54% starting utilization and 1.5:1
[[goal]]
figure = "die_area_um2"
max = 869000
