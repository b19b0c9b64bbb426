# Clock insertion delay and skew

# Read the database at one corner
# One corner per session, so that no clock arrival mixes two corners.
set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(SKEW_DB)
set parasitics $::env(SKEW_SPEF)
set corner $::env(SKEW_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
    read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $database

# Apply a fault case's edits
if {[info exists ::env(SKEW_EDITS)]} {
    source $::env(SKEW_EDITS)
}

# Read the extracted wires, or estimate them before routing
if {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} elseif {![file exists $parasitics]} {
    puts "FAIL  no parasitics at $parasitics"
    exit 1
} else {
    read_spef $parasitics
}
set clk_period 943
set aclk_period 1886
source constraints/dmu_clocks.sdc
set_propagated_clock [all_clocks]

# Collect each clock's sink pins
# Register clock pins come from the timer, SRAM clock pins from the
# database, since the timer does not count the macros as registers.
set sinks {}
set macro_pins {}
foreach clock {clk aclk} {
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        dict set sinks $clock [get_full_name $pin] 1
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] && [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [get_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            puts "FAIL  [get_full_name $pin] is reached by [llength $clocks] clocks"
            exit 1
        }
        dict set sinks [get_name [lindex $clocks 0]] [get_full_name $pin] 1
        dict set macro_pins [get_full_name $pin] 1
    }
}

# Measure rising-edge arrivals
set failed 0
set means {}
puts [format "%-6s %-6s %7s %9s %9s %9s %9s" corner clock sinks min_ps mean_ps max_ps skew_ps]
foreach clock {clk aclk} {
    if {![dict exists $sinks $clock]} {
        puts "FAIL  no sink of $clock"
        exit 1
    }
    set arrivals {}
    foreach name [dict keys [dict get $sinks $clock]] {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            puts "FAIL  no arrival at $name"
            exit 1
        }
        lappend arrivals [list $arrival $name]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set values [lmap item $arrivals {lindex $item 0}]
    set minimum [lindex $values 0]
    set maximum [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $mean
    puts [format "%-6s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $corner_tag $clock [llength $values] \
        $minimum $mean $maximum [expr {$maximum - $minimum}]]
    puts [format "       earliest %s at %.1f ps" [lindex $arrivals 0 1] $minimum]
    puts [format "       latest   %s at %.1f ps" [lindex $arrivals end 1] $maximum]
}

# Break each clock down by clock gate
# A sink's branch is the first clock gate above it, or the root.
proc branch_of {pin_name} {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return root
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return root
        }
        set net [$input getNet]
    }
    return root
}
# Hold each gated branch to the free registers' mean
set branches {}
foreach name [dict keys [dict get $sinks clk]] {
    set branch [expr {[dict exists $macro_pins $name] ? "SRAM clock pins" : [branch_of $name]}]
    dict lappend branches $branch [get_property [get_pins $name] arrival_max_rise]
}
set free_mean [expr {[tcl::mathop::+ {*}[dict get $branches root]] / [llength [dict get $branches root]]}]
set branch_limit $::env(SKEW_BRANCH_LIMIT_$corner_tag)
puts [format "%-6s %-46s %6s %9s %9s %9s %9s" corner branch sinks min_ps mean_ps max_ps offset_ps]
dict for {branch values} $branches {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset [expr {$mean - $free_mean}]
    puts [format "%-6s %-46s %6d %9.1f %9.1f %9.1f %+9.1f" $corner_tag $branch [llength $values] \
        [lindex $values 0] $mean [lindex $values end] $offset]
    if {$branch ni {root "SRAM clock pins"} && abs($offset) > $branch_limit} {
        puts [format "FAIL  branch %s is %+.1f ps from the free registers' mean at %s, over %s ps" \
            $branch $offset $corner_tag $branch_limit]
        set failed 1
    }
}

# Compare the clocks' means
set offset [expr {[dict get $means aclk] - [dict get $means clk]}]
puts [format "%-6s mean offset clk to aclk %+.1f ps" $corner_tag $offset]
set offset_limit $::env(SKEW_OFFSET_LIMIT)
if {abs($offset) > $offset_limit} {
    puts [format "FAIL  mean offset %+.1f ps at %s is over its budget of %s ps" $offset $corner_tag $offset_limit]
    set failed 1
} else {
    puts [format "ok    mean offset %+.1f ps at %s within %s ps" $offset $corner_tag $offset_limit]
}
if {!$failed} {
    puts [format "ok    every gated branch within %s ps of the free registers' mean at %s" $branch_limit $corner_tag]
}
exit $failed
