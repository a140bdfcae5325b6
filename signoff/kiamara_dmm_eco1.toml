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
# [6]), and so are the fillers under its new cells. Nothing else moves.
[frozen]
start = "build/kiamara_dmm/results/asap7/kiamara_dmm/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "STATUS[6] and the ID revision are added to the released layout as an ECO; the except list holds the 13 gates that the change leaves dead and the 90 fillers that its 62 new cells displace (eco/1/eco.tcl and eco/1/eco_finish.tcl list them)"
except = [
  "u_regs/_1952_", "u_regs/_1935_", "u_regs/_1840_", "u_regs/_1936_", "u_regs/_1950_",
  "u_regs/_1951_", "u_regs/_1917_", "u_regs/_1934_", "u_regs/_1823_", "u_regs/_1839_",
  "u_regs/place11508", "u_regs/_1949_", "u_regs/_1933_",
  "FILLER_19_2342", "FILLER_52_2323", "FILLER_52_2345", "FILLER_77_2333", "FILLER_93_2288",
  "FILLER_99_2321", "FILLER_99_2343", "FILLER_99_2349", "FILLER_103_2326", "FILLER_103_2332",
  "FILLER_129_2295", "FILLER_129_2305", "FILLER_130_2333", "FILLER_134_2254", "FILLER_134_2325",
  "FILLER_144_2301", "FILLER_156_2325", "FILLER_156_2331", "FILLER_156_2333", "FILLER_160_2325",
  "FILLER_160_2347", "FILLER_163_2321", "FILLER_163_2335", "FILLER_169_2293", "FILLER_172_2330",
  "FILLER_172_2352", "FILLER_189_2330", "FILLER_198_2324", "FILLER_230_2270", "FILLER_243_2298",
  "FILLER_243_2308", "FILLER_243_2310", "FILLER_248_2267", "FILLER_255_2265", "FILLER_255_2279",
  "FILLER_255_2281", "FILLER_256_2317", "FILLER_256_2323", "FILLER_256_2325", "FILLER_260_2274",
  "FILLER_260_2296", "FILLER_260_2335", "FILLER_261_2245", "FILLER_262_2265", "FILLER_262_2287",
  "FILLER_266_2242", "FILLER_266_2248", "FILLER_268_2285", "FILLER_268_2307", "FILLER_268_2317",
  "FILLER_268_2319", "FILLER_268_2328", "FILLER_268_2350", "FILLER_269_2328", "FILLER_271_2260",
  "FILLER_272_2285", "FILLER_273_2335", "FILLER_275_2252", "FILLER_276_2289", "FILLER_278_2307",
  "FILLER_278_2329", "FILLER_278_2333", "FILLER_285_2332", "FILLER_286_2294", "FILLER_292_2251",
  "FILLER_292_2273", "FILLER_294_2304", "FILLER_294_2318", "FILLER_296_2301", "FILLER_298_2321",
  "FILLER_300_2232", "FILLER_300_2238", "FILLER_300_2302", "FILLER_301_2374", "FILLER_302_2181",
  "FILLER_302_2331", "FILLER_302_2353", "FILLER_302_2357", "FILLER_303_2321", "FILLER_303_2343",
  "FILLER_304_2258", "FILLER_305_2261", "FILLER_308_2251", "FILLER_308_2321", "FILLER_311_2251",
  "FILLER_311_2273", "FILLER_311_2277", "FILLER_314_2229", "FILLER_314_2235", "FILLER_317_2362",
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
