# dmu clock tree

source flow/corners.tcl
load_stage place
file mkdir $build/reports
set block [ord::get_db_block]

# Detach the SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of their bank registers. They join the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "detached [llength $macro_clocks] SRAM clock pins"

# Build the tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
save_stage cts_built

# Nets below a root net, through buffers
# Clock gates start trees of their own and are not followed.
proc tree_nets {root} {
    set found {}
    set pending [list $root]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            set output [[$iterm getInst] getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $found
}

# Time the tree
# The port budgets count from the built tree's mean arrival, so the
# constraints are read once more now.
set ::clock_tree_built 1
read_sdc constraints/dmu_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival of a pin at the slow corner, in ps
proc slow_arrival {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    set values {}
    dict for {clock corners} $times {
        if {[dict exists $corners slow]} {
            lappend values [dict get $corners slow]
        }
    }
    if {![llength $values]} {
        error "no clock arrival at $pin"
    }
    return [expr {[tcl::mathfunc::max {*}$values] * 1e12}]
}

# Mean clock arrival of the registers that drive a macro's inputs,
# looking back through buffers and inverters
proc feeding_arrival {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        for {set depth 0} {$depth < 4 && $driver ne "NULL"} {incr depth} {
            set source [$driver getInst]
            set master [$source getMaster]
            if {[$master isSequential]} {
                set clock_pin [$source findITerm CLK]
                if {$clock_pin ne "NULL"} {
                    set sum [expr {$sum + [slow_arrival "[rtl_name $source]/CLK"]}]
                    incr count
                }
                break
            }
            if {![regexp {^(BUF|INV|HB)} [$master getName]]} break
            set driver [[[$source findITerm A] getNet] getFirstOutput]
        }
    }
    if {!$count} {
        error "no register drives [rtl_name $inst]"
    }
    return [expr {$sum / $count}]
}

# Clock arrival of a pin at one corner, in ps
proc corner_arrival {pin corner} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    set values {}
    dict for {clock corners} $times {
        if {[dict exists $corners $corner]} {
            lappend values [dict get $corners $corner]
        }
    }
    if {![llength $values]} {
        error "no clock arrival at $pin"
    }
    return [expr {[tcl::mathfunc::max {*}$values] * 1e12}]
}

# Register clock pins below a gated clock net, through buffers
proc gated_sinks {net} {
    set pins {}
    foreach tree_net [tree_nets $net] {
        foreach iterm [$tree_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins "[rtl_name $inst]/CLK"
            }
        }
    }
    return $pins
}

proc mean_arrival {pins corner} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [corner_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Trim each gated branch to the free registers
# The tree builder puts the clock gates on a macro tree of their own and
# balances it against the register tree by its mean alone, which left some
# gated branches 35 ps early and others 15 ps late at FF. A late gate moves
# up one level of that tree, and an early one gets buffers ahead of its
# clock pin, until its registers' mean meets the free registers' mean at
# the slow corner. A BUFx4 there adds about 26 ps at SS, and the second
# pass corrects what the first missed by that step.
sta::worst_slack_cmd max
set free_pins {}
foreach net [tree_nets [$block findNet clk_regs]] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend free_pins "[rtl_name $inst]/CLK"
        }
    }
}
set free_mean [mean_arrival $free_pins slow]
puts [format "free registers %d, mean arrival %.1f ps slow, %.1f ps fast" [llength $free_pins] \
    $free_mean [mean_arrival $free_pins fast]]

set trim_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trim_step 26.0
set trim_index 0
set gates {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {[get_name [get_property [get_pins "[rtl_name $gate]/CLK"] clocks]] ne "clk"} continue
    set sinks [gated_sinks [[$gate findITerm GCLK] getNet]]
    if {[llength $sinks]} {
        lappend gates [list $gate $sinks]
    }
}

# Trim in two passes, timing once a pass
set gate_report {}
foreach pass {1 2} {
    sta::worst_slack_cmd max
    set free_mean [mean_arrival $free_pins slow]
    set gate_report {}
    foreach entry $gates {
        lassign $entry gate sinks
        set clock_pin [$gate findITerm CLK]
        set gate_pin "[rtl_name $gate]/CLK"
        set offset [expr {[mean_arrival $sinks slow] - $free_mean}]
        set action "kept"

        # Move a late gate up one level
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$offset > $trim_step / 2 && $driver ne "NULL"
            && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set driver_name [rtl_name [$driver getInst]]
            set level [expr {[corner_arrival $driver_name/[[$driver getMTerm] getName] slow]
                - [corner_arrival $driver_name/A slow]}]
            if {abs($offset - $level) < abs($offset)} {
                set parent [[[$driver getInst] findITerm A] getNet]
                $clock_pin disconnect
                $clock_pin connect $parent
                set action [format "moved up %.1f ps" $level]
            }
        }

        # Delay an early gate
        set count [expr {min(8, int(round(-$offset / $trim_step)))}]
        if {$count > 0} {
            for {set index 0} {$index < $count} {incr index} {
                set buffer [odb::dbInst_create $block $trim_buffer gate_trim_$trim_index]
                set net [odb::dbNet_create $block gate_trim_net_$trim_index]
                $net setSigType CLOCK
                [$buffer findITerm A] connect [$clock_pin getNet]
                $clock_pin disconnect
                $clock_pin connect $net
                [$buffer findITerm Y] connect $net
                $buffer setLocation {*}[$gate getLocation]
                $buffer setPlacementStatus PLACED
                incr trim_index
            }
            set action "$count buffers"
        }
        lappend gate_report [format "pass %d %-40s %6.1f ps slow, %s" $pass [rtl_name $gate] $offset $action]
    }
    puts [join $gate_report "\n"]
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
puts "added $trim_index trim buffers"

# Remove the macro tree's buffers that now drive nothing
set removed 0
set removing 1
while {$removing} {
    set removing 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set removing 1
    }
}
puts "removed $removed unloaded clock buffers"
estimate_parasitics -placement

# Hang each SRAM clock pin on its own buffer
# The pin carries 25 fF, so each gets a BUFx12 beside it. The buffer is fed
# from the tree net, other than a clock gate's trim buffers, whose driver
# arrival, plus the buffer, comes closest to
# the feeding registers' mean less an offset, nearer nets preferred. Clocked
# that much early, the SRAM keeps its 50 ps input hold without hold
# buffers and gains the same on its read paths.
set sram_offset 50.0
set sram_buffer_delay 22.0
set sram_feeds {}
foreach entry $macro_clocks {
    lassign $entry iterm root_name
    set inst [$iterm getInst]
    set target [expr {[feeding_arrival $inst] - $sram_offset}]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_cost 1e30
    foreach net [tree_nets [$block findNet $root_name]] {
        if {[string match gate_trim_net_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_pin "[rtl_name [$driver getInst]]/[[$driver getMTerm] getName]"
        set arrival [slow_arrival $driver_pin]
        lassign [[$driver getInst] getLocation] dx dy
        set distance [to_um [expr {abs($dx - $x) + abs($dy - $y)}]]
        set estimate [expr {$arrival + $sram_buffer_delay + 0.15 * $distance}]
        set cost [expr {abs($estimate - $target) + 0.2 * $distance}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_estimate $estimate
        }
    }
    if {$best eq ""} {
        error "no tree net of $root_name for [rtl_name $inst]"
    }
    lappend sram_feeds [list $iterm $best $target $best_estimate]
}

# Place the buffers just outside each macro, on the pin's side
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_index 0
foreach feed $sram_feeds {
    lassign $feed iterm source target estimate
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [$inst getBBox]
    if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
        set buffer_x [expr {[$macro_box xMin] - [um 2.0]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + [um 1.0]}]
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$sram_index]
    set net [odb::dbNet_create $block sram_clock_$sram_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    incr sram_index
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach feed $sram_feeds {
    lassign $feed iterm source target estimate
    set pin_name "[rtl_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    puts [format "%s from %s: target %.1f ps, estimate %.1f ps, arrival %.1f ps" \
        $pin_name [$source getName] $target $estimate [slow_arrival $pin_name]]
}

write_db $build/cts_tree.odb

# Balance aclk to clk
# The aclk tree is a tenth the size of the clk tree and ends about 200 ps
# earlier, so buffers go in at its root until the two means meet.
set clk_mean [mean_clock_arrival clk slow]
set aclk_mean [mean_clock_arrival aclk slow]
puts [format "mean arrival clk %.1f ps, aclk %.1f ps" $clk_mean $aclk_mean]
set aclk_net [get_nets aclk]
set aclk_pin [[$block findBTerm aclk] getBBox]
set aclk_at [list [expr {[to_um [$aclk_pin xMax]] + 2}] [to_um [$aclk_pin yMin]]]
# Add buffers two at a time while the gap is wide, because each
# measurement walks every register. One buffer at the pin adds about 20 ps.
set added 0
while {$clk_mean - $aclk_mean > 15 && $added < 16} {
    set count [expr {$clk_mean - $aclk_mean > 60 ? 2 : 1}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $aclk_net \
            -location $aclk_at -buffer_name aclk_balance_$added
        incr added
    }
    estimate_parasitics -placement
    set aclk_mean [mean_clock_arrival aclk slow]
}
puts [format "added %d aclk buffers, mean arrival aclk %.1f ps" $added $aclk_mean]

set tree $build/reports/cts_tree.txt
report_clock_latency -include_internal_latency -digits 1 > $tree
report_clock_skew -setup -digits 1 >> $tree
report_clock_skew -hold -digits 1 >> $tree
report_clock_skew -setup -digits 1
report_clock_latency -digits 1
puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup, then hold at both corners
# The SRAM inputs need about 50 ps of hold at every corner, which the
# margin below covers together with the fast corner's spread.
repair_timing -setup -setup_margin 5 -repair_tns 100
# Hold repair can run out of buffers while the gated branches end late.
# Keep what it inserted and report the rest.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 20} message]} {
    puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
save_stage cts
estimate_parasitics -placement

# Report the tree and the worst paths
set paths $build/reports/cts_paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $paths
report_checks -path_delay max -format end -group_path_count 20 -digits 1 >> $paths
report_clock_skew -setup -digits 1 >> $tree
report_clock_skew -hold -digits 1 >> $tree
report_clock_latency -digits 1 >> $tree
report_clock_skew -setup -digits 1
report_clock_latency -digits 1
puts "after repair"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

# Measure the slowest clock pin slew at the slow corner
set worst 0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
    }
}
puts [format "worst register clock slew %.1f ps (slow corner)" $worst]
