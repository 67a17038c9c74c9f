include = "signoff/gba_slice.limits.toml"
design = "designs/gba_slice.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
