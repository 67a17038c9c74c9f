include = "signoff/gba_cluster.limits.toml"
design = "designs/gba_cluster.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
