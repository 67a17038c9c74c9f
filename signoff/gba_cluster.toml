include = "signoff/gba_cluster.limits.toml"
design = "designs/gba_cluster.json"

[[mode]]
name = "func"
sdc = ["constraints/gba_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gba_cluster.sdc"]

# the team's budgets beside the locked ones: link*_ready 380 ps, m*_axis_tready 470 ps,
# reset and scan enable 470 ps; scan data carries nothing in func and has 100 ps outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[power]
workload = "test=sustained"

# the hardened slice, from the slice's own flow
[[macro]]
name = "gba_slice"
lef = "build/gba_slice/views/gba_slice.lef"
lib = { slow = "build/gba_slice/views/gba_slice_SS.lib", typical = "build/gba_slice/views/gba_slice_TT.lib", fast = "build/gba_slice/views/gba_slice_FF.lib" }

# scan is swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement; scan_en is 0 in functional mode"
