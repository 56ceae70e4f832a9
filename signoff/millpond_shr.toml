include = ["signoff/millpond_shr.limits.toml", "signoff/millpond_shr_common.toml", "signoff/millpond_shr_crossings.toml", "signoff/millpond_shr_bumps.toml"]
design = "design.json"

# Modes: functional at 1.188 GHz, then scan shift. The scan ports get 40% of the period in functional mode.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3367]
output_ns = [0.0, 0.3367]

[files]
synth = "build/flow/synth.v"
def = "build/flow/9_route.def"
gds = "build/flow/final.gds"
