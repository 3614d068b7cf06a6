include = ["signoff/cooma_eepp.limits.toml", "signoff/cooma_eepp.common.toml"]
design = "design.json"

[vars]
results = "build/flow/results/asap7/cooma_eepp/base"

[files]
synth = "build/synth/cooma_eepp.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Modes at the 1.41 GHz grade's period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "709" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
vars = { CLK_PERIOD_PS = "709" }

# Activity from the sustained workload at 1.41 GHz, fed at the block's M9 supply pins
[power]
workload = "test=workload"
