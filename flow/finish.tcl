# dmu fill and final views

source flow/corners.tcl
set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]
file mkdir $build/reports

# Fill the rows
# Each threshold flavor needs fillers of its own, the narrowest included.
set fillers {}
foreach flavor {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage final
write_def $build/final.def
puts "wrote $build/final.def"

# Extract the routed wires for both corners
# Without a process corner the extractor leaves the wires out, and the
# timer sees pin loads alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# Report the worst paths
set paths $build/reports/final_paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $paths
report_checks -path_delay max -format end -group_path_count 20 -digits 1 >> $paths
report_clock_skew -setup -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
