include = ["signoff/millpond_shr_1250.limits.toml", "signoff/millpond_shr_common.toml", "signoff/millpond_shr_crossings.toml", "signoff/millpond_shr_bumps.toml"]
design = "grade/design.json"

# Modes: functional at 1.25 GHz, then scan shift. The scan ports get 40% of the period in functional mode.
[[mode]]
name = "func"
sdc = ["constraints/func_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# The 1.25 GHz speed grade of the base revision: the same RTL, laid out in a build folder of its own
[files]
synth = "build/grade_1250/flow/synth.v"
def = "build/grade_1250/flow/9_route.def"
gds = "build/grade_1250/flow/final.gds"

# The grade keeps the base's pins, ports and outline; everything inside is laid out anew.
[frozen]
start = "build/flow/9_route.def"
keep = ["ports", "pins", "outline"]
reason = "the 1.25 GHz grade is a drop-in for the base revision: same ports, pin shapes and places, die and core"
