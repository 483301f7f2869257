include = ["signoff/vperm_wide.limits.toml", "signoff/vperm_wide.sources.toml", "signoff/vperm.common.toml"]
design = "design.json"

# The wide-pitch unit is the same top netlist as vperm, with four vperm_wide_lane placements.
[files]
synth = "build/vperm/synth/vperm.v"
def = "build/vperm_wide/flow/results/asap7/vperm_wide/base/6_final.def"
gds = "build/vperm_wide/flow/results/asap7/vperm_wide/base/6_final.gds"

[[macro]]
name = "vperm_lane"
lef = "build/vperm_wide_lane/flow/results/asap7/vperm_wide_lane/base/vperm_lane.lef"
gds = "build/vperm_wide_lane/flow/results/asap7/vperm_wide_lane/base/6_final.gds"
report = "build/signoff/vperm_wide_lane/report.json"
lib = { slow = "build/vperm_wide_lane/flow/results/asap7/vperm_wide_lane/base/vperm_lane_slow.lib", typical = "build/vperm_wide_lane/flow/results/asap7/vperm_wide_lane/base/vperm_lane_typical.lib", fast = "build/vperm_wide_lane/flow/results/asap7/vperm_wide_lane/base/vperm_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/vperm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vperm_shift.sdc"]

# Committed hand-off views against those of make handoff
[[rebuilt]]
committed = "views/vperm_wide/vperm.lef"
built = "build/vperm_wide/handoff/vperm.lef"

[[rebuilt]]
committed = "views/vperm_wide/vperm_slow.lib"
built = "build/vperm_wide/handoff/vperm_slow.lib"

[[rebuilt]]
committed = "views/vperm_wide/vperm_typical.lib"
built = "build/vperm_wide/handoff/vperm_typical.lib"

[[rebuilt]]
committed = "views/vperm_wide/vperm_fast.lib"
built = "build/vperm_wide/handoff/vperm_fast.lib"

[[rebuilt]]
committed = "views/vperm_wide/spares_vperm.rst"
built = "build/vperm_wide/handoff/spares_vperm.rst"

[[rebuilt]]
committed = "views/vperm_wide/spares_vperm_lane.rst"
built = "build/vperm_wide/handoff/spares_vperm_lane.rst"

# Scan data into the lanes: the func constraints time scan_in for hold alone, so the search takes it
# as asynchronous. The lanes read it at SI pins alone, with scan_en at 1 in shift mode, which times
# every chain.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan data, read by the lanes' SI pins in shift mode alone, which times it; its func-mode setup is false by design"
