# dmu port budgets

source /opt/signoff/sdc.tcl

# Set an interface's input and output delays against its clock's mean
# arrival at the registers, from 0 to the budget.
proc set_port_budget {pattern clock budget} {
    set timing [at_mean_arrival $clock]
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs]} {
        set_input_delay {*}$timing -max $budget $inputs
        set_input_delay {*}$timing -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$timing -max $budget $outputs
        set_output_delay {*}$timing -min 0 $outputs
    }
    if {![llength $inputs] && ![llength $outputs]} {
        error "no port matches $pattern"
    }
}

# write and read ports
set_port_budget wr_* clk 380
set_port_budget rd* clk 380

# links
set_port_budget tx_* clk 470
set_port_budget rx* clk 470

# design cycle
set_port_budget cycle_start clk 500
set_port_budget commit_done clk 500

# AXI4-Lite and interrupt
set_port_budget s_axi_* aclk 940
set_port_budget err_irq aclk 940

# scan, chain 7 on aclk
set_port_budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} clk [expr {0.3 * $clk_period}]
set_port_budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} clk [expr {0.3 * $clk_period}]
set_port_budget {scan_in[7] scan_out[7]} aclk [expr {0.3 * $aclk_period}]

# Give the resets 30% of their clock's period, as for the scan ports,
# because in scan shift the tester drives them straight into the
# registers.
set_port_budget rst_n clk [expr {0.3 * $clk_period}]
set_port_budget aresetn aclk [expr {0.3 * $aclk_period}]

# rst_n and aresetn are asynchronous and enter the registers through the
# reset synchronizers (or the test_mode bypass), so bound each to one
# period of its own clock at the registers and drop their hold check.
# Their paths to the ready outputs keep the port budgets. Bound to one clk
# period, aresetn's 566 ps budget and the aclk tree's latency left its
# synchronizer no time once the tree was balanced to clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [all_registers]
set_max_delay $aclk_period -ignore_clock_latency -from [get_ports aresetn] -to [all_registers]
set_false_path -hold -from [get_ports {rst_n aresetn}] -to [all_registers]
