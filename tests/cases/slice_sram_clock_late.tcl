source flow/slice/settings.tcl

# SRAM clocks from any tree buffer, leaves included, and the input FIFO
# SRAMs' feed and clock buffers the smallest, so that they arrive with or
# after the registers
set sram_clock_lead 0
set input_sram_clock_feed BUFx2_ASAP7_75t_R
set input_sram_clock_buffer BUFx2_ASAP7_75t_R
