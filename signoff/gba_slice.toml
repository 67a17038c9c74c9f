include = "signoff/gba_slice.limits.toml"
design = "designs/gba_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/gba_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gba_slice.sdc"]

# the team's slice budgets: inputs from the top 500 ps, link inputs 530 ps, outputs 500 ps
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.53]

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

# scan is swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement; scan_en is 0 in functional mode"
