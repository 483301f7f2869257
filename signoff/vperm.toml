include = ["signoff/vperm.limits.toml", "signoff/vperm.sources.toml", "signoff/vperm.common.toml"]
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

# Bit 2 of the AXI write data, which release 1.2's MODE leaves unread
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[2]"]
reason = "MODE of release 1.2 holds bits 1:0 of a write, so bit 2 is ignored by definition; release 1.3's ECO variant reads it as SERIAL"
