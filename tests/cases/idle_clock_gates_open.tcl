# The idle power check must fail on this activity: every clock gate is held
# open, as if its test enable were stuck high, so that every clock pin of the
# idle run toggles at the full clock rate.
set period [get_property [get_clocks clk] period]
set clock_pins [get_pins -hierarchical {*/CLK */GCLK */rclk */wclk}]
set_power_activity -pins [lmap pin $clock_pins {get_full_name $pin}] -density [expr {2.0 / $period}] -duty 0.5
