include = "signoff/vperm.limits.toml"
design = "design.json"

[files]
synth = "build/vperm/synth/vperm.v"
def = "build/vperm/flow/results/asap7/vperm/base/6_final.def"
gds = "build/vperm/flow/results/asap7/vperm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vperm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vperm_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "vperm_lane"
lef = "build/vperm_lane/flow/results/asap7/vperm_lane/base/vperm_lane.lef"
gds = "build/vperm_lane/flow/results/asap7/vperm_lane/base/6_final.gds"
lib = { slow = "build/vperm_lane/flow/results/asap7/vperm_lane/base/vperm_lane_slow.lib", typical = "build/vperm_lane/flow/results/asap7/vperm_lane/base/vperm_lane_typical.lib", fast = "build/vperm_lane/flow/results/asap7/vperm_lane/base/vperm_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"
