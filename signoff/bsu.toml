include = "signoff/bsu.limits.toml"
design = "design.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]
