include = ["signoff/gba_cluster.limits.toml", "signoff/gba_cluster.common.toml"]
design = "designs/gba_cluster_eco.json"

# the patched RTL as synthesis builds it, and the routed top after the ECO
[files]
synth = "build/gba_cluster_eco/synth/gba_cluster.v"
def = "build/gba_cluster_eco/pnr/6_final.def"
gds = "build/gba_cluster_eco/pnr/gba_cluster.gds"

# The ECO starts from release 1.8's routed top. Only new cells are placed,
# and a start cell may change only by a swap of the same footprint.
[frozen]
start = "build/gba_cluster/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the routed top: the register bank's new decode and ID bits"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# bounds from the ECO's trial run: 20 cells added, 47 nets rerouted
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "nets_rerouted"
max = 56
