# The clock gates pass no clock in shift. OpenSTA, reading the kit's Liberty
# unedited, passes only the falling edge through them with SE held at 1, which
# leaves the registers behind them unclocked all the same. The check must
# report them.
if {$mode eq "shift"} {
  set_disable_timing -from CLK -to GCLK [get_cells -hierarchical -filter "is_clock_gate == 1" *]
}
