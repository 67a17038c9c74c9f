include = "signoff/gba_slice.limits.toml"
design = "designs/gba_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/gba_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gba_slice.sdc"]

# The slice's budgets (specification, Port budgets): the raised minimums and
# scan_out's first, since an entry after "*" can only tighten it, then the
# larger maximums after it.
[[timing.port]]
name = ["rst_n", "sleep_req", "out_ready"]
modes = ["func"]
input_ns = [0.055, 0.53]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.02, 0.76]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.015, 0.705]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["in_valid", "in_key*", "in_value*", "in_row_valid*", "in_eos"]
modes = ["func"]
input_ns = [0.0, 0.675]

[[timing.port]]
name = ["out_valid", "out_data*", "out_last"]
modes = ["func"]
output_ns = [0.0, 0.705]

[[timing.port]]
name = ["sleep_ack", "empty", "ooo_count*"]
modes = ["func"]
output_ns = [0.0, 0.73]

[[timing.port]]
name = ["rst_n", "sleep_req", "out_ready"]
modes = ["shift"]
input_ns = [0.055, 3.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.02, 3.66]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.015, 3.605]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["in_valid", "in_key*", "in_value*", "in_row_valid*", "in_eos"]
modes = ["shift"]
input_ns = [0.0, 3.205]

[[timing.port]]
name = ["in_ready"]
modes = ["shift"]
output_ns = [0.0, 3.07]

# The kit's timing view with its placeholder power taken out (make
# final-gba_slice), since [power] gives the specification's SRAM power.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lib = { typical = "build/kit/fakeregfile_128x64.lib" }

[files]
synth = "build/gba_slice/synth/gba_slice.v"
def = "build/gba_slice/pnr/6_final.def"
gds = "build/gba_slice/pnr/gba_slice.gds"

# Full load is the sustained run's measured window. Each SRAM draws 1.5 mW
# in a cycle with an access and 0.05 mW in one without. In that window the
# six input FIFO SRAMs have an access in every cycle (1.5 mW) and the four
# output FIFO SRAMs in half of the cycles (0.775 mW), which is 1.21 mW an
# instance on average, since the value applies to every instance.
[power]
workload = "test=sustained"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
macro_mw.fakeregfile_128x64 = 1.21

# scan is swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement; scan_en is 0 in functional mode"
