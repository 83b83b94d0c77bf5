# thornback_dpd sign-off: the top with its own logic and four dpd_band partitions
include = ["signoff/thornback_dpd.limits.toml", "signoff/thornback_dpd.sources.toml", "signoff/thornback_dpd.common.toml"]
design = "design.json"

# The 150 MHz grade (release 2.0): a run at a longer clk period fails
[[goal]]
figure = "period_ns"
max = 6.667

# The partition's views: its final set by default; make passes the set that
# the layout was made with (-D views=...).
[vars]
views = "build/dpd_band/views"

[files]
synth = "build/thornback_dpd/synth/thornback_dpd.v"
def = "build/thornback_dpd/final/thornback_dpd.def"
gds = "build/thornback_dpd/final/thornback_dpd.gds"

