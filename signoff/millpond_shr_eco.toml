include = ["signoff/millpond_shr_eco.limits.toml", "signoff/millpond_shr_common.toml", "signoff/millpond_shr_bumps.toml"]
design = "eco/design.json"

# The revision's netlist is proved against the resynthesized patched RTL.
[files]
synth = "build/eco/synth.v"
def = "build/eco/9_route.def"
gds = "build/eco/final.gds"

# The routed base is the start. New flops join existing clock leaves, so the tree's sinks grow by them.
[frozen]
start = "build/flow/9_route.def"
keep = ["clock_tree", "pins", "outline"]
except = ["u_regport.control_working[1]*", "u_regport.control_shadow[1]*"]
reason = "the split-quadrant ECO adds the CONTROL bit and its shadow on the leaves of bit 0"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "bench_max_latency_cycles"
min = 28
max = 28

[[goal]]
figure = "bench_min_latency_cycles"
min = 28
max = 28
