include = ["signoff/vperm_lane.limits.toml", "signoff/vperm_lane.sources.toml", "signoff/vperm_lane.common.toml"]
design = "designs/vperm_lane.json"

[files]
synth = "build/vperm_lane/synth/vperm_lane.v"
def = "build/vperm_lane/flow/results/asap7/vperm_lane/base/6_final.def"
gds = "build/vperm_lane/flow/results/asap7/vperm_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vperm_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vperm_lane_shift.sdc"]
