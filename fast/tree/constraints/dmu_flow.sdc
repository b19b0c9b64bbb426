# dmu_fast placement and repair constraints, at 833 ps

set clk_period 833
set aclk_period 1666
source constraints/dmu_clocks.sdc

# Hold test_mode low as in functional mode. Its reset bypass serves only
# the 10 ns shift, and timed at 833 ps it would join rst_n to the AXI
# outputs in a path that no mode has.
set_case_analysis 0 [get_ports test_mode]

source constraints/dmu_ports.sdc

# Leave scan_en free, so that placement and repair see the shift paths
# together with the functional paths. Sign-off holds it by case analysis in
# each mode.
# Count its delay from the tree's mean arrival, as for the other ports.
# Against the clock's source, it reached the gated registers of the built
# tree 265 ps inside their hold window.
set scan_enable_timing [at_mean_arrival clk]
set_input_delay {*}$scan_enable_timing -max 0 [get_ports scan_en]
set_input_delay {*}$scan_enable_timing -min 0 [get_ports scan_en]

# Give scan_en ten clk periods to reach the flops. It settles before the
# 10 ns shift clocks run and holds still through capture, and timed in one
# period its tree across the die would take repair away from real paths.
set_multicycle_path 10 -setup -from [get_ports scan_en]
# Count the hold cycles on the capturing clock, as the setup cycles are.
# Counted on clk, the hold check at the aclk registers moved 9 clk periods
# too early and read 8.6 ns of hold violation once the tree was built.
set_multicycle_path 9 -hold -end -from [get_ports scan_en]
