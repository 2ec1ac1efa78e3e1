include = "signoff/lofa_slice.limits.toml"
design = "designs/lofa_slice.json"

[files]
synth = "build/lofa_slice/synth/synth.v"
def = "build/lofa_slice/final/final.def"
gds = "build/lofa_slice/final/final.gds"

[[macro]]
name = "fakeram_256x64"
