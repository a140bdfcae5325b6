include = "signoff/kiamara_dmm.limits.toml"
design = "designs/kiamara_dmm.json"
patience = 4

[files]
synth = "build/kiamara_dmm/results/asap7/kiamara_dmm/base/1_2_yosys.v"
odb = "build/kiamara_dmm/results/asap7/kiamara_dmm/base/6_final.odb"
gds = "build/kiamara_dmm/results/asap7/kiamara_dmm/base/6_final.gds"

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
