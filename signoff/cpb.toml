include = "signoff/cpb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cpb.v"
def = "build/flow/final.def"
gds = "build/flow/cpb.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpb.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]
