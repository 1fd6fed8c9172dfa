include = "signoff/pfe.limits.toml"
design = "design.json"

[files]
synth = "build/pfe/1_synth.v"
odb = "build/pfe/6_final.odb"
gds = "build/pfe/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
