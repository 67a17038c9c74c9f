include = ["signoff/gba_cluster.limits.toml", "signoff/gba_cluster.common.toml"]
design = "designs/gba_cluster.json"

[files]
synth = "build/gba_cluster/synth/gba_cluster.v"
def = "build/gba_cluster/pnr/6_final.def"
gds = "build/gba_cluster/pnr/gba_cluster.gds"
