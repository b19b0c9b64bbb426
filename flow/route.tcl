# dmu detailed route

source flow/corners.tcl
set ::clock_tree_built 1
load_stage groute
set_propagated_clock [all_clocks]
file mkdir $build/reports

# Route with the global route's guides
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/route_antennas.txt

save_stage route

# Extract and report the worst paths
# Without a process corner the extractor leaves the wires out, and the
# timer sees pin loads alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
set paths $build/reports/route_paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $paths
report_checks -path_delay max -format end -group_path_count 20 -digits 1 >> $paths
report_clock_skew -setup -digits 1
report_clock_latency -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
