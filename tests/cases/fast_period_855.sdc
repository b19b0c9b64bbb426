# dmu_fast functional constraints at 855 ps and 1710 ps, to find the period that the grade meets (run 13)

set clk_period 855
set aclk_period 1710
source constraints/dmu_clocks.sdc

# Hold scan_en low because the scan chains shift only in scan_shift mode.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low so that the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]

source constraints/dmu_ports.sdc
