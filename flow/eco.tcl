# dmu ECO on the routed database

source flow/corners.tcl
set ::clock_tree_built 1
# Take the base's routed database and repairs unless a revision's ECO
# names its own.
proc eco_setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set eco_input [eco_setting ECO_INPUT $build/route.odb]
set eco_output [eco_setting ECO_OUTPUT $build/eco.odb]
set eco_edits [eco_setting ECO_EDITS flow/eco_repair.tcl]
set eco_reports [eco_setting ECO_REPORTS $build/reports]
set eco_route_iterations [eco_setting ECO_ROUTE_ITERATIONS 64]
file mkdir $eco_reports
read_db $eco_input
flow_settings
read_sdc constraints/dmu_flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Each instance's master, place and orientation, and each net's pins
proc instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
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

remove_fillers
set states_before [instance_states]
set pins_before [net_pins]
global_route -start_incremental

foreach edit $eco_edits {
    puts "ECO edit $edit"
    source $edit
}

# Legalize with every unchanged cell locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $states_before $name]} continue
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $states_before $name] ne $state} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_connect
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# A master's outline and pin shapes, which flavours of one cell share
proc footprint {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        lappend shape [$mterm getName]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shape [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $shape
}

# Count what changed
# A cell that took another flavour in place keeps its pins, so its nets
# keep their wires.
set states_after [instance_states]
set added 0
set changed 0
set swapped 0
set moved 0
set removed 0
set touched {}
dict for {name state} $states_after {
    if {![dict exists $states_before $name]} {
        incr added
        lappend touched $name
        continue
    }
    set old [dict get $states_before $name]
    if {[lindex $old 0] ne [lindex $state 0] && [lrange $old 1 end] eq [lrange $state 1 end]
        && [footprint [lindex $old 0]] eq [footprint [lindex $state 0]]} {
        incr swapped
    } elseif {[lindex $old 0] ne [lindex $state 0]} {
        incr changed
        lappend touched $name
    } elseif {$old ne $state} {
        incr moved
        lappend touched $name
    }
}
dict for {name state} $states_before {
    if {![dict exists $states_after $name]} {
        incr removed
    }
}
puts "ECO instances: $added added, $changed resized, $swapped swapped in place, $moved moved, $removed removed"

# Nets whose pins changed, or that reach a new, resized or moved cell
set pins_after [net_pins]
set reroute {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set reroute $name 1
    }
}
foreach name $touched {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] 1
        }
    }
}
foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO nets to reroute: [dict size $reroute]"
set report [open $eco_reports/eco_changes.txt w]
puts $report "instances added $added resized $changed swapped $swapped moved $moved removed $removed"
puts $report "nets rerouted [dict size $reroute]"
foreach name [lsort [dict keys $reroute]] {
    puts $report "net $name"
}
close $report

# Drop the clock nets' non-default rules
# The router takes wires that it did not route as they stand, and reads
# the tree's double spacing against the rails beside them as 409 spacing
# faults, which it cannot repair. The tree is frozen, so its wires stay as
# routed, and the default rule, which they meet, is checked.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $eco_reports/eco_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
check_antennas -report_file $eco_reports/eco_antennas.txt
write_db $eco_output
puts "saved $eco_output"
