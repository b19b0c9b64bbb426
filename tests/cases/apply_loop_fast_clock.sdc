# dmu functional mode with clk at 700 ps

# The apply loop needs about 760 ps with setup and uncertainty, so its
# check must fail at this period.
set clk_period 700
set aclk_period 1400
source constraints/dmu_clocks.sdc

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/dmu_ports.sdc
