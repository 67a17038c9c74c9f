# 5 fF more on the slice's root clock net, in the flow's session only
set_load 5 [get_nets clknet_0_clk]
