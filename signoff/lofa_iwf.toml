include = "signoff/lofa_iwf.limits.toml"
design = "design.json"

[files]
synth = "build/lofa_iwf/synth/synth.v"
def = "build/lofa_iwf/final/final.def"
gds = "build/lofa_iwf/final/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
