include = ["signoff/millpond_shr.limits.toml", "signoff/millpond_shr_common.toml", "signoff/millpond_shr_bumps.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/9_route.def"
gds = "build/flow/final.gds"
