# Metal-only ECO on a routed database

source flow/corners.tcl
set ::clock_tree_built 1
set eco_reports $::env(ECO_REPORTS)
file mkdir $eco_reports
read_db $::env(ECO_INPUT)
flow_settings
read_sdc constraints/dmu_flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time the parent's wires before any change
read_spef -corner slow $::env(ECO_PARENT_SPEF)
read_spef -corner fast $::env(ECO_PARENT_SPEF)
puts "parent, before the edits"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Each instance's master, place and orientation, and each net's pins
set states_before {}
foreach inst [$block getInsts] {
    dict set states_before [$inst getName] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set pins_before [net_pins]

# Rewire placed cells alone. Fill, decap and taps stay where they are.
global_route -start_incremental
foreach edit $::env(ECO_EDITS) {
    puts "ECO edit $edit"
    source $edit
}

# Stop on any cell that was added, removed, moved, resized or swapped
set faults 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $states_before $name]} {
        puts "FAIL  instance $name was added"
        incr faults
    } elseif {[dict get $states_before $name] ne $state} {
        puts "FAIL  instance $name changed from {[dict get $states_before $name]} to {$state}"
        incr faults
    }
}
if {[llength [$block getInsts]] != [dict size $states_before]} {
    puts "FAIL  [expr {[dict size $states_before] - [llength [$block getInsts]]}] instances were removed"
    incr faults
}
if {$faults} {
    error "metal-only ECO changed $faults instances"
}
puts "ECO instances: 0 added, 0 resized, 0 swapped, 0 moved, 0 removed"

# A pin left on no net would float
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "input [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
    }
}

# Reroute the nets whose pins changed
set pins_after [net_pins]
set reroute {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend reroute $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "ECO nets to reroute: [llength $reroute]"
set report [open $eco_reports/eco_changes.txt w]
puts $report "instances added 0 resized 0 swapped 0 moved 0 removed 0"
puts $report "nets rerouted [llength $reroute]"
foreach name [lsort $reroute] {
    puts $report "net $name"
}
close $report

# Time the new nets on estimated wires, the rest on the parent's
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_PARENT_SPEF)
read_spef -corner fast $::env(ECO_PARENT_SPEF)
puts "after the edits"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_nets mask_guard_*] -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_nets mask_guard_*] -format full_clock_expanded -digits 1

# Drop the clock nets' non-default rules
# As in the base's ECO stage: the router reads the tree's double spacing
# against the rails as faults it cannot repair. The tree's wires stay.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $eco_reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $eco_reports/eco_antennas.txt
write_db $::env(ECO_OUTPUT)
puts "saved $::env(ECO_OUTPUT)"
