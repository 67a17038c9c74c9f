# A model written before the clock tree, with the clocks ideal. Its insertion
# delay is nil and every check at the link inputs is off by the tree's latency,
# which the comparison must report.
unset_propagated_clock [all_clocks]
