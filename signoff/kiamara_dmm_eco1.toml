include = "signoff/kiamara_dmm.limits.toml"
name = "kiamara_dmm-eco1"
design = "designs/kiamara_dmm_eco1.json"
patience = 4

# clk_half is clk divided by two in the same clock controller, with its rising edges
# on every second rising edge of clk, so the two are timed as one domain
related_clocks = [["clk", "clk_half"]]

[files]
synth = "build/eco1/synth/results/asap7/kiamara_dmm/base/1_2_yosys.v"
odb = "build/kiamara_dmm/results/asap7/kiamara_dmm/eco1/6_final.odb"
gds = "build/kiamara_dmm/results/asap7/kiamara_dmm/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kiamara_dmm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kiamara_dmm.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "dmm_slice"
lef = "build/kiamara_dmm/slice_final/dmm_slice.lef"
gds = "build/dmm_slice/results/asap7/dmm_slice/base/6_final.gds"
lib = { slow = "build/kiamara_dmm/slice_final/dmm_slice_slow.lib", typical = "build/kiamara_dmm/slice_final/dmm_slice_typ.lib", fast = "build/kiamara_dmm/slice_final/dmm_slice_fast.lib" }
report = "build/signoff/dmm_slice/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement; the RTL leaves their scan_in unread and their chain ends low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously outside and synchronized by the two-flop u_core_reset_sync on clk, which test_mode bypasses for the tester"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
reason = "asserted asynchronously outside and synchronized by the two-flop u_axi_reset_sync on clk_half, which test_mode bypasses for the tester"

# scan_in has no setup check in func, so it counts as asynchronous there
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan_en is held low in func, so the first flop of each slice chain never captures scan_in. The shift mode times these paths."

# AXI4-Lite
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, so bit 0 of every response is 0"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[31]", "s_axi_rdata[29]", "s_axi_rdata[28]", "s_axi_rdata[27]", "s_axi_rdata[25]",
  "s_axi_rdata[24]", "s_axi_rdata[23]", "s_axi_rdata[21]", "s_axi_rdata[20]"]
reason = "no register holds these bits: ID (0x444D4D02) has them 0, and every other register is at most 20 bits wide and reads 0 above"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the slave ignores the protection type"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "accesses are word accesses, and the address's two low bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[31]", "s_axi_wdata[30]", "s_axi_wdata[29]", "s_axi_wdata[28]", "s_axi_wdata[27]",
  "s_axi_wdata[26]", "s_axi_wdata[25]", "s_axi_wdata[24]", "s_axi_wdata[23]", "s_axi_wdata[22]",
  "s_axi_wdata[21]", "s_axi_wdata[20]", "s_axi_wstrb[3]"]
reason = "no register has a writable bit above 19 (FORMAT holds 20 bits and CONTROL one), so these data bits and byte 3 are never stored"

# The change is made on the released top's routed database. The gates that it
# leaves without a load are taken out (the old cones of s_axi_rdata[0], [1] and
# [6]). Nothing else moves.
[frozen]
start = "build/kiamara_dmm/results/asap7/kiamara_dmm/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "STATUS[6] and the ID revision are added to the released layout as an ECO; the except list holds the 13 gates that the change leaves dead (eco/1/eco.tcl lists them)"
except = [
  "u_regs/_1952_", "u_regs/_1935_", "u_regs/_1840_", "u_regs/_1936_", "u_regs/_1950_",
  "u_regs/_1951_", "u_regs/_1917_", "u_regs/_1934_", "u_regs/_1823_", "u_regs/_1839_",
  "u_regs/place11508", "u_regs/_1949_", "u_regs/_1933_",
]

[[goal]]
figure = "cells_moved"
max = 0

# The changed cones of the patched synthesis (the fan-in of s_axi_rdata[0], [1] and
# [6] up to registers and ports) hold 320 cells. The patch reuses every start net
# whose function the new logic shares and adds 62 of them. The other added cells
# are fillers in the gaps that the new cells leave (154).
[[goal]]
figure = "cells_added"
max = 640

# Nets whose pins change: 62 new nets and the released nets that gain or lose a pin
# (166). With them, the released signal nets whose M1 or M2 wiring passes within
# 0.2 um of a new cell's site (356), which the router must move off the new pins.
# The bound is their sum.
[[goal]]
figure = "nets_rerouted"
max = 584
