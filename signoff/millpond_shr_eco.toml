include = ["signoff/millpond_shr_eco.limits.toml", "signoff/millpond_shr_common.toml", "signoff/millpond_shr_crossings.toml", "signoff/millpond_shr_bumps.toml"]
design = "eco/design.json"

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

# The revision's netlist is proved against the resynthesized patched RTL.
[files]
synth = "build/eco/synth.v"
def = "build/eco/9_route.def"
gds = "build/eco/final.gds"

# The routed base is the start: no base cell moves, SRAMs included. New flops join existing clock leaves, so
# the tree's sinks grow by them.
[frozen]
start = "build/flow/9_route.def"
keep = ["placement", "clock_tree", "pins", "outline"]
except = ["u_regport.split_working$_DFFE_PP_", "u_regport.split_shadow$_DFFE_PP_"]
reason = "the split-quadrant ECO adds CONTROL bit 1 and its shadow as sinks of bit 0's clock leaves"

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

# CONTROL bit 1 crosses as bit 0 does
[[crossing]]
scheme = "qualified"
from = ["u_regport.split_working"]
to = ["u_regport.split_shadow"]
reason = "the working bit is held while a commit is pending, and the shadow loads only at a frame start that sees the synchronized commit request"
