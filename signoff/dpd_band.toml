# dpd_band sign-off: the partition as hardened once and placed four times
include = ["signoff/dpd_band.limits.toml", "signoff/dpd_band.sources.toml"]
design = "designs/dpd_band.json"

# The 150 MHz grade (release 2.0): a run at a longer clk period fails
[[goal]]
figure = "period_ns"
max = 6.667

[files]
synth = "build/dpd_band/synth/dpd_band.v"
def = "build/dpd_band/final/dpd_band.def"
gds = "build/dpd_band/final/dpd_band.gds"

# The kit's own SRAM views: the flow platform's copy limits A_DOUT to a load
# that no cell presents
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dpd_band_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_band_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout, after synthesis"

# The GDS is filled, and checked for density
[decks]
density = true

# Partition budgets, derived in the flow's constraints: inputs leave top
# registers up to 3 mm away, outputs still cross the top's east strip or run
# back to the loader
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 10

# In shift every other port gets half of the 40 ns period. scan_en comes
# 10 ns after the top's pin edge through up to 5 ns of the top's buffers,
# which is 13 ns after the partition's registers see the edge, and scan_out
# leaves 2 ns for the top's path on to its port
[[timing.port]]
name = ["rst_n", "in_*", "coef_*", "scan_in", "out_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 22.0]
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 13.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "clk"
modes = ["shift"]
driver = "sg13g2_buf_2"

# The partition on its own: the read-back register's hold between reads and
# the outputs at the moment reset asserts, which the top's bench cannot see
[[extra_bench]]
top = "dpd_band_tb"
files = ["tb/dpd_band_tb.sv"]
plusargs = ["+test=readback", "+test=reset_assertion"]
timescale = "1ns/1ps"
