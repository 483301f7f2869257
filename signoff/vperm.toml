include = ["signoff/vperm.limits.toml", "signoff/vperm.sources.toml", "signoff/vperm.common.toml"]
design = "design.json"

[files]
synth = "build/vperm/synth/vperm.v"
def = "build/vperm/flow/results/asap7/vperm/base/6_final.def"
gds = "build/vperm/flow/results/asap7/vperm/base/6_final.gds"

[[macro]]
name = "vperm_lane"
lef = "build/vperm_lane/flow/results/asap7/vperm_lane/base/vperm_lane.lef"
gds = "build/vperm_lane/flow/results/asap7/vperm_lane/base/6_final.gds"
lib = { slow = "build/vperm_lane/flow/results/asap7/vperm_lane/base/vperm_lane_slow.lib", typical = "build/vperm_lane/flow/results/asap7/vperm_lane/base/vperm_lane_typical.lib", fast = "build/vperm_lane/flow/results/asap7/vperm_lane/base/vperm_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/vperm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vperm_shift.sdc"]

# Committed hand-off views against those of make handoff
[[rebuilt]]
committed = "views/vperm.lef"
built = "build/handoff/vperm.lef"

[[rebuilt]]
committed = "views/vperm_slow.lib"
built = "build/handoff/vperm_slow.lib"

[[rebuilt]]
committed = "views/vperm_typical.lib"
built = "build/handoff/vperm_typical.lib"

[[rebuilt]]
committed = "views/vperm_fast.lib"
built = "build/handoff/vperm_fast.lib"

[[rebuilt]]
committed = "views/spares_vperm.rst"
built = "build/handoff/spares_vperm.rst"

[[rebuilt]]
committed = "views/spares_vperm_lane.rst"
built = "build/handoff/spares_vperm_lane.rst"

# Scan data into the lanes: the func constraints time scan_in for hold alone, so the search takes it
# as asynchronous. The lanes read it at SI pins alone, with scan_en at 1 in shift mode, which times
# every chain.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan data, read by the lanes' SI pins in shift mode alone, which times it; its func-mode setup is false by design"
