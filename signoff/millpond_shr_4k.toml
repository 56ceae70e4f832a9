include = ["signoff/millpond_shr_4k.limits.toml", "signoff/millpond_shr_common.toml", "signoff/millpond_shr_4k_crossings.toml", "signoff/millpond_shr_4k_bumps.toml"]
design = "4k/design.json"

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

# The 4K derivative: the base's RTL at a 3840-pixel line, laid out on an outline of its own
[files]
synth = "build/4k/flow/synth.v"
def = "build/4k/flow/9_route.def"
gds = "build/4k/flow/final.gds"
