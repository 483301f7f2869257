include = ["signoff/vperm_wide_lane.limits.toml", "signoff/vperm_wide_lane.sources.toml", "signoff/vperm_lane.common.toml"]
design = "designs/vperm_lane.json"

# The wide-pitch lane is the same netlist as vperm_lane, placed and routed in its own outline.
[files]
synth = "build/vperm_lane/synth/vperm_lane.v"
def = "build/vperm_wide_lane/flow/results/asap7/vperm_wide_lane/base/6_final.def"
gds = "build/vperm_wide_lane/flow/results/asap7/vperm_wide_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vperm_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vperm_lane_shift.sdc"]
