# dmu_fast functional mode: the released function at 833 ps, with the base's clocks, derates and port budgets

set clk_period 833
set aclk_period 1666
source constraints/dmu_clocks.sdc

# Hold scan_en low because the scan chains shift only in scan_shift mode.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low so that the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]

source constraints/dmu_ports.sdc
