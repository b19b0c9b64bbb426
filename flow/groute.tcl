# dmu global route

source flow/corners.tcl
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
file mkdir $build/reports
set block [ord::get_db_block]

# Gate the scan outputs
# The RTL ties scan_out low and the chains are joined to the pins at
# placement, so outside scan shift each pin would show its last flop. An
# AND with scan_en ahead of the port buffer holds it low there, as the RTL
# does.
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
for {set index 0} {$index < 8} {incr index} {
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set buffer [[$port_net getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_out\[$index\] is driven by [$buffer getName], not by a port buffer"
    }
    set buffer_input [$buffer findITerm A]
    set chain_end [$buffer_input getNet]
    set gated [odb::dbNet_create $block scan_out_gated_$index]
    $buffer_input disconnect
    $buffer_input connect $gated
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
    [$gate findITerm A] connect $chain_end
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    $gate setLocation {*}[$buffer getLocation]
    $gate setPlacementStatus PLACED
}
global_connect
detailed_placement

# Route signals on M2 to M7 and the tree on M4 to M7. M1 carries the cell
# pins alone, and M8 and M9 stay with the power grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# Derate the lower layers
# M2 and M3 carry the pin escapes of the dense south edge and the SRAM
# pins, so they keep more spare tracks than the layers above.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
set_macro_extension 2

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/reports/groute_congestion.rpt

# Check antennas
# The kit's technology LEF gives no antenna ratios and its library has no
# diode cell, so the check is expected to find nothing to repair.
check_antennas -report_file $build/reports/groute_antennas.txt

# Repair on the global routes
# Against sign-off's extraction these estimates read slews up to 14% low,
# one port path 20 ps early and the hold of paths between the clocks
# 11 ps high, so each repair keeps a margin for that. The extra hold
# uncertainty between the clocks holds in this session only.
estimate_parasitics -global_routing
repair_design -slew_margin 20
repair_timing -setup -setup_margin 15 -repair_tns 100
set_clock_uncertainty -hold 40 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 40 -from [get_clocks aclk] -to [get_clocks clk]
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 28 -from [get_clocks aclk] -to [get_clocks clk]
global_route -start_incremental
detailed_placement

# Legalizing the hold buffers moves cells by up to 20 um, which cost the
# reset-gated outputs 20 ps in a trial, so setup is repaired once more by
# sizing, with the hold buffers kept.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal -skip_buffering
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_incremental.rpt
check_placement -verbose

save_stage groute

# Report the worst paths on global routes
estimate_parasitics -global_routing
set paths $build/reports/groute_paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $paths
report_clock_skew -setup -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
