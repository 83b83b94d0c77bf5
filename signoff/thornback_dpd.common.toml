# thornback_dpd sign-off settings shared by the top and any metal-only change of it

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "dpd_band"
lef = "$views/dpd_band.lef"
gds = "build/dpd_band/final/dpd_band.gds"
lib = { slow = "$views/dpd_band_slow.lib", typical = "$views/dpd_band_typ.lib", fast = "$views/dpd_band_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/thornback_dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thornback_dpd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "dpd_band/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout, after synthesis; the stitch feeds each partition's scan inputs from the top's chains, which the partition reads only in shift"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch of scan chain 7, added in the layout between the last clk element and the reg_clk flops; it opens on the low phase of clk, so the chain's one hop between clocks holds in shift"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 23 (interface, register map), so the register port takes reg_wdata[23:0] alone"

# Every port is driven by sg13g2_buf_2 and loaded with 10 fF, for neighbours
# on the same die
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 10

# The scan ports have no budget in functional mode: half the period of the
# grade, 3.333 ns
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]

# In shift mode no port has a budget from the requirements: half the 40 ns
# period, but for scan_en, which the tester changes 2.5 to 10 ns after the
# clk pin's edge (plan, scan enable)
[[timing.port]]
name = ["rst_n", "reg_rst_n", "in_*", "out_*", "reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["clk", "reg_clk"]
modes = ["shift"]
driver = "sg13g2_buf_2"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
reason = "request of the four-phase handshake, into the core through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_loader.acknowledge"]
reason = "acknowledge of the four-phase handshake, back to reg_clk through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_address", "u_register_port.request_wdata"]
reason = "request fields, held from before the request rises until it is acknowledged; the core copies them once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_loader.acknowledge_rdata"]
reason = "read data, set with the acknowledge and held while it is high; the register side copies it once it sees the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each released through a reset_sync in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_q"]
modes = ["func"]
reason = "the core's synchronized reset, asserted into the register side's own reset_sync, which is released on reg_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers and the partition reset stages with the pins"

# The top's DRC runs the kit's main rules as a release does above 10,000
# cells; with the extra rules the deck took over 90 minutes on this die. The
# partition's own runs keep them. Both levels are filled and checked for
# density.
[decks]
extra_rules = false
density = true
