include = "signoff/dmm_slice.limits.toml"
design = "designs/dmm_slice.json"

[files]
synth = "build/dmm_slice/results/asap7/dmm_slice/base/1_2_yosys.v"
odb = "build/dmm_slice/results/asap7/dmm_slice/base/6_final.odb"
gds = "build/dmm_slice/results/asap7/dmm_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmm_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# the block buffer's macro, needed only by the top-level bench that tests the slice
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

# port budgets, one per port group, shared by all four instances
# every slice port is registered inside the slice and on the top's side, so a
# hop has a full cycle less the two registers; 400 ps leaves the top's launch
# register, the wire across the channel and the slice's capture register about
# 450 ps of the 889 ps period between them

# descriptor beats from the dispatcher's bus register at the west end of the band
[[timing.port]]
name = "dsc_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# block beats from the launch register beside the slice's block pins
[[timing.port]]
name = "blk_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# edge exchange with the station at the centre of the band
[[timing.port]]
name = "xo_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "xi_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# micro-vertices to the merge FIFO, which the west slices reach across the column
[[timing.port]]
name = "vtx_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# status to the counters and the status register
[[timing.port]]
name = "err_event*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "busy"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# reset from the top's per-slice reset register, and the test controls
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the tester's budget at the top ports, kept for the slice's own pins
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL leaves scan_in unread and scan_out low"

[[allow]]
what = "unread_input"
names = ["xi_data[19]", "xi_data[20]", "xi_data[21]", "xi_data[22]", "xi_data[23]"]
reason = "the sequence field of a forwarded vertex is rebuilt by the station from its consumer entry and carried for the record layout only; the slice places forwarded vertices by position and level and never reads it"

# the slice alone, with the edge-exchange ports driven by the bench
[[extra_bench]]
top = "dmm_slice_tb"
files = ["tb/dmm_slice_tb.sv"]
plusargs = ["+test=exchange", "+test=stalls", "+test=placement"]
