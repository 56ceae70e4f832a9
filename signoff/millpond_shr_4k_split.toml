include = ["signoff/millpond_shr_4k_split.limits.toml", "signoff/millpond_shr_common.toml", "signoff/millpond_shr_4k_crossings.toml",
    "signoff/millpond_shr_4k_bumps.toml", "signoff/millpond_shr_4k_split_spares.toml"]
design = "4k_split/design.json"

# Modes: functional at 1.188 GHz, then scan shift, each with the spare shadow's crossing. The scan ports get 40%
# of the period in functional mode.
[[mode]]
name = "func"
sdc = ["constraints/func_4k_split.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_4k_split.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3367]
output_ns = [0.0, 0.3367]

# The revision's netlist is proved against the resynthesized patched RTL.
[files]
synth = "build/4k_split/synth.v"
def = "build/4k_split/9_route.def"
gds = "build/4k_split/final.gds"

# The derivative's routed layout of release 1.7 is the start. The build compares the rebuilt derivative with
# the committed digest of release 1.7 before the change runs. The change is in metal and vias alone: the same
# cells in the same places, fill included, the same clock tree, pins and outline.
[frozen]
start = "build/4k/flow/9_route.def"
keep = ["base_layers", "clock_tree", "pins", "outline"]

[[goal]]
figure = "bench_max_latency_cycles"
min = 28
max = 28

[[goal]]
figure = "bench_min_latency_cycles"
min = 28
max = 28
