# thornback_dpd release 1.4: the metal-only change on release 1.3's top
include = ["signoff/thornback_dpd.limits.toml", "signoff/thornback_dpd.sources.toml", "signoff/thornback_dpd.common.toml"]
design = "$eco/src/design.json"

# The patched sources, the change's layout and release 1.3's final top, in
# make's build folder (-D eco=... and -D base=...)
[vars]
views = "build/dpd_band/views"
eco = "build/eco"
base = "build/thornback_dpd"

[files]
synth = "$eco/synth/thornback_dpd.v"
def = "$eco/final/thornback_dpd.def"
gds = "$eco/final/thornback_dpd.gds"

# The change's masks are Metal1 to Metal3 with Via1 and Via2. Sign-off holds
# the layers that [frozen] lists to the start's wires, vias and fill, so the
# list names every mask above them, which must not change.
[frozen]
start = "$base/final/thornback_dpd.def"
keep = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on spare gates: only the nets whose pins changed are routed again, on Metal1 to Metal3, and fill on those layers is cleared off their wires"

# No cell added, removed, resized or moved, and no wiring changed but that of
# the 24 nets whose pins the gate patch changes (eco/gate_patch.tsv) and the
# fill, which sign-off counts as one more net
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 25
