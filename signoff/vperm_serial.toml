include = ["signoff/vperm.limits.toml", "signoff/vperm.sources.toml", "signoff/vperm.common.toml"]

# Release 1.3: the SERIAL mode bit as a metal-only ECO of release 1.2's routed top. The design, bench
# and synthesis are those of the patched copy of the sources.
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/vperm.v"
def = "build/vperm/flow/results/asap7/vperm/eco/6_final.def"
gds = "build/vperm/flow/results/asap7/vperm/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vperm_func.sdc", "constraints/vperm_serial_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vperm_shift.sdc"]

[frozen]
start = "build/vperm/flow/results/asap7/vperm/base/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change of the signed-off top: only connections and wires may differ from release 1.2's layout"

# METAL ONLY
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Committed hand-off views of release 1.3 against those of make handoff, which reads this variant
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
