include = "signoff/gba_cluster.limits.toml"
design = "designs/gba_cluster.json"

[[mode]]
name = "func"
sdc = ["constraints/gba_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gba_cluster.sdc"]

# the team's budgets beside the locked ones: link*_ready 380 ps, m*_axis_tready 470 ps,
# reset and scan enable 470 ps; scan data carries nothing in func and has no outside delay
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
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
