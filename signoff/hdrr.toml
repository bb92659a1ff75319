include = "signoff/hdrr.limits.toml"
design = "design.json"

[files]
synth = "build/hdrr/synth.v"
odb = "build/hdrr/final.odb"
gds = "build/hdrr/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]
