# dmu_fast placement and repair, at 833 ps

source flow/common.tcl
read_views
load_stage global_place
file mkdir $build/reports

# Threshold flavours: logic that synthesis mapped to RVT moves to the LVT
# cell of the same footprint and pins. Repair then takes SLVT where a path
# needs it. The RTL's clock gates keep their flavour for the tree stage,
# and the spare cells, which nothing may touch, keep theirs.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> cell]} continue
    if {[string match ICG* $cell] || [$inst isDoNotTouch]} continue
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "no LVT cell for ${cell}_ASAP7_75t_R"
    }
    $inst swapMaster $master
    incr swapped
}
puts "moved $swapped cells from RVT to LVT"

# Split the tie nets
# Synthesis leaves one tie cell for each constant, with up to 327 loads
# across the core. Each load gets a tie cell beside it.
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# port buffers and electrical repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# legalize, then repair setup on the placed cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100

# Repair the apply window's one-cycle loop to 30 ps of slack, which the
# clock tree and routed wires may take, through a bound that holds in this
# session only. Coalescing is in this grade's RTL, so no ECO reserve is
# kept. The loop's registers keep their RTL path in their names.
set apply_registers {}
foreach path [module_paths dmu_apply] {
    set pattern [string map {[ \\[ ] \\]} $path].*
    lappend apply_registers {*}[get_cells -quiet -filter "ref_name =~ SDFH*" $pattern]
}
set_max_delay [expr {833 - 30}] -from $apply_registers -to $apply_registers
repair_timing -setup -repair_tns 100
unset_path_exceptions -from $apply_registers -to $apply_registers
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# timing reports
set paths $build/reports/place_paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $paths
report_checks -path_delay max -format end -group_path_count 20 -digits 1 >> $paths
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_design_area

# Report the apply window's one-cycle loop on its own.
report_checks -path_delay max -from $apply_registers -to $apply_registers \
    -format full_clock_expanded -fields {fanout} -digits 1 > $build/reports/place_apply_loop.txt
set loop [lindex [find_timing_paths -from $apply_registers -to $apply_registers -path_delay max] 0]
puts [format "apply loop slack %.1f ps (target 30 ps)" [get_property $loop slack]]

# Count the Vt mix, which must keep SLVT at or under 35% of cells.
set count {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr count $vt
    }
}
set total [tcl::mathop::+ {*}[dict values $count]]
dict for {vt number} $count {
    puts [format "Vt %-2s %6d cells %5.1f%%" $vt $number [expr {100.0 * $number / $total}]]
}

save_stage place
