include = ["signoff/millpond_shr_chroma.limits.toml", "signoff/millpond_shr_common.toml", "signoff/millpond_shr_crossings.toml", "signoff/millpond_shr_bumps.toml",
    "signoff/millpond_shr_chroma_spares.toml"]
design = "chroma/design.json"

# Modes: functional at 1.188 GHz, then scan shift, each with the spare shadow's crossing. The scan ports get 40% of
# the period in functional mode.
[[mode]]
name = "func"
sdc = ["constraints/func_chroma.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_chroma.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3367]
output_ns = [0.0, 0.3367]

# The revision's netlist is proved against the resynthesized patched RTL.
[files]
synth = "build/chroma/synth.v"
def = "build/chroma/9_route.def"
gds = "build/chroma/final.gds"

# The routed base with its spares is the start. The change is in metal and vias alone: the same cells in the
# same places, fill included, the same clock tree, pins and outline.
[frozen]
start = "build/flow/9_route.def"
keep = ["base_layers", "clock_tree", "pins", "outline"]

[[goal]]
figure = "bench_max_latency_cycles"
min = 28
max = 28

[[goal]]
figure = "bench_min_latency_cycles"
min = 28
max = 28
