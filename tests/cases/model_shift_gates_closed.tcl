# A shift model timed as standalone OpenSTA times the kit's clock gate with SE
# held at 1, with no rising edge from CLK to GCLK. The registers behind the
# gates lose their clock, so the model lacks the scan_out and stream arcs that
# the routed top times, which the comparison must report.
set_disable_timing -from CLK -to GCLK [get_cells -hierarchical -filter "ref_name =~ ICG*"]
