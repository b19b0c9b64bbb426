# dmu timing repair on the routed design, fill and final views

source flow/corners.tcl
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
file mkdir $build/reports
set block [ord::get_db_block]
set_thread_count 8

# Extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "routed, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Note each instance's master and place
proc instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# Repair on the extracted wires
# Fillers come out first, so that new and resized cells find room. Hold is
# repaired last, with a margin for the gap to sign-off's extraction.
remove_fillers
set before [instance_states]
global_route -start_incremental

# Gate the scan outputs
# The RTL ties scan_out low and the chains are joined to the pins at
# placement, so outside scan shift each pin would show its last flop. An
# AND with scan_en beside the pin holds it low there, as the RTL does.
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
for {set index 0} {$index < 8} {incr index} {
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [$port_net getFirstOutput]
    set chain_end [odb::dbNet_create $block scan_chain_end_$index]
    $driver disconnect
    $driver connect $chain_end
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
    [$gate findITerm A] connect $chain_end
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $port_net
    $gate setLocation {*}[[$driver getInst] getLocation]
    $gate setPlacementStatus PLACED
}
global_connect
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
detailed_placement
check_placement -verbose

# Reroute the nets of new, resized and moved cells
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "rerouting [dict size $touched] nets"
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/reports/finish_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/finish_antennas.txt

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

# Report the worst paths on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set paths $build/reports/final_paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $paths
report_checks -path_delay max -format end -group_path_count 20 -digits 1 >> $paths
puts "after repair"
report_clock_skew -setup -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
