# Setup uncertainty grows until the worst setup path keeps 5 ps, met but
# under the margin, which the check must report.
set worst_setup [worst_slack -max]
set_clock_uncertainty -setup [expr {28 + $worst_setup - 5}] [all_clocks]
