source flow/slice/settings.tcl

# SRAM clocks from any tree buffer, leaves included, so that they arrive with
# the registers
set sram_clock_lead 0
