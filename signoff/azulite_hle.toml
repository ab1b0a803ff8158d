include = "signoff/azulite_hle.limits.toml"
design = "design.json"

[files]
synth = "build/azulite_hle/synth/azulite_hle.synth.v"
def = "build/azulite_hle/final/azulite_hle.def"
gds = "build/azulite_hle/final/azulite_hle.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/azulite_hle.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/azulite_hle.shift.sdc"]
