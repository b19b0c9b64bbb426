# dmu clock trim on the routed wires, by threshold-voltage swaps
#
# The tree stage trims the gated branches and balances aclk on estimated
# wires, and the routed tree lands up to 20 ps away from those trims. Here
# the trims are finished on the extracted wires of both corners. A swap
# between the L, R and SL flavours of a cell keeps its footprint and its
# pins, so no wire moves: the clock nets stay as routed and the measured
# arrivals stay true after the ECO route.
#
# Each gated branch has up to three knobs: its clock gate, the buffers of
# its own tree below the gate, and the trim buffers that feed the gate
# alone. aclk has its balance chain, one buffer at a time, and the buffers
# of its own tree. Every setting of a knob is timed alone at both corners,
# the deltas are added over all combinations, and the combination with the
# smallest share of the budgets is kept, checked by timing it.
#
# The offsets are the measures of the skew check: the late rising arrival
# at each register and SRAM clock pin, each corner on its own, a gated
# branch against the free registers' mean and aclk against clk.

set trim_budget_ss 13.0
set trim_budget_ff 8.0
set trim_offset_budget 15.0
# Branches already this far inside their budgets are left as they are.
set trim_keep_share 0.6

set block [ord::get_db_block]
set trim_report [open $eco_reports/clock_trim.txt w]
proc trim_log {text} {
    puts $text
    puts $::trim_report $text
}

# Late rising clock arrival at a pin at one corner, in ps
proc late_arrival {pin corner} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set values {}
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
        lassign $key clock key_corner edge
        if {$key_corner eq $corner && $edge eq "rise"} {
            lappend values $time
        }
    }
    if {![llength $values]} {
        error "no clock arrival at [get_full_name $pin] at $corner"
    }
    return [expr {[tcl::mathfunc::max {*}$values] * 1e12}]
}

proc mean_late {pins} {
    sta::worst_slack_cmd max
    set result {}
    foreach corner {slow fast} {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [late_arrival $pin $corner]}]
        }
        lappend result [expr {$sum / [llength $pins]}]
    }
    return $result
}

# The first clock gate above a clock pin, or root
proc trim_branch {iterm} {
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

# Buffers below a net, down to the sinks
proc buffers_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            lappend found $inst
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $found
}

# Buffers in a row above a pin that drive nothing else
proc buffers_above {iterm} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        lappend found $inst
        set net [[$inst findITerm A] getNet]
    }
    return $found
}

proc flavour_master {inst vt} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$vt" name]} {
        error "[$inst getName] has no flavour: $name"
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

# A setting is a list of {instance master} swaps; apply returns the undo.
proc apply_setting {setting} {
    set undo {}
    foreach swap $setting {
        lassign $swap inst master
        lappend undo [list $inst [$inst getMaster]]
        $inst swapMaster $master
    }
    return $undo
}

# Settings of a knob: each other flavour of all its cells
proc flavour_settings {insts} {
    set settings {}
    foreach vt {L R SL} {
        set setting {}
        foreach inst $insts {
            set master [flavour_master $inst $vt]
            if {$master ne [$inst getMaster]} {
                lappend setting [list $inst $master]
            }
        }
        if {[llength $setting]} {
            lappend settings [list $vt $setting]
        }
    }
    return $settings
}

# Time each setting of each knob alone, against the group's base offset
proc knob_deltas {knobs pins reference} {
    lassign [mean_late $pins] base_ss base_ff
    set timed {}
    foreach knob $knobs {
        lassign $knob knob_name settings
        set options [list [list none {} 0.0 0.0]]
        foreach entry $settings {
            lassign $entry label setting
            set undo [apply_setting $setting]
            lassign [mean_late $pins] ss ff
            apply_setting $undo
            lappend options [list $label $setting [expr {$ss - $base_ss}] [expr {$ff - $base_ff}]]
        }
        lappend timed [list $knob_name $options]
    }
    lassign $reference reference_ss reference_ff
    return [list [expr {$base_ss - $reference_ss}] [expr {$base_ff - $reference_ff}] $timed]
}

# Every combination of the knobs' options, with its predicted offsets
proc combinations {timed} {
    set combos [list [list {} {} 0.0 0.0]]
    foreach knob $timed {
        lassign $knob knob_name options
        set next {}
        foreach combo $combos {
            lassign $combo labels setting ss ff
            foreach option $options {
                lassign $option label option_setting option_ss option_ff
                lappend next [list [concat $labels [list "$knob_name=$label"]] \
                    [concat $setting $option_setting] \
                    [expr {$ss + $option_ss}] [expr {$ff + $option_ff}]]
            }
        }
        set combos $next
    }
    return $combos
}

proc budget_share {ss ff budget_ss budget_ff} {
    return [expr {max(abs($ss) / $budget_ss, abs($ff) / $budget_ff)}]
}

# Choose and apply the best combination; return the timed offsets.
# Fewer swaps win a near tie.
proc trim_group {name knobs pins reference budget_ss budget_ff} {
    lassign [knob_deltas $knobs $pins $reference] base_ss base_ff timed
    set ranked {}
    foreach combo [combinations $timed] {
        lassign $combo labels setting ss ff
        set ss [expr {$base_ss + $ss}]
        set ff [expr {$base_ff + $ff}]
        set share [budget_share $ss $ff $budget_ss $budget_ff]
        lappend ranked [list [expr {$share + 0.01 * [llength $setting]}] $labels $setting $ss $ff]
    }
    set ranked [lsort -real -index 0 $ranked]
    lassign $reference reference_ss reference_ff
    # Check the best predictions by timing them, and keep the best timed.
    set best {}
    foreach candidate [lrange $ranked 0 2] {
        lassign $candidate score labels setting predicted_ss predicted_ff
        set undo [apply_setting $setting]
        lassign [mean_late $pins] ss ff
        set ss [expr {$ss - $reference_ss}]
        set ff [expr {$ff - $reference_ff}]
        set share [expr {[budget_share $ss $ff $budget_ss $budget_ff] + 0.01 * [llength $setting]}]
        if {![llength $best] || $share < [lindex $best 0]} {
            set best [list $share $labels $setting $ss $ff $predicted_ss $predicted_ff]
        }
        apply_setting $undo
    }
    lassign $best share labels setting ss ff predicted_ss predicted_ff
    apply_setting $setting
    trim_log [format "%-46s %+6.1f %+6.1f -> %+6.1f %+6.1f (predicted %+6.1f %+6.1f) %d swaps: %s" \
        [string map {\\ {}} $name] $base_ss $base_ff $ss $ff $predicted_ss $predicted_ff \
        [llength $setting] [join [lsearch -all -inline -not -glob $labels *=none] " "]]
    return [list $ss $ff]
}

# Sinks of clk by branch, and of aclk
set trim_branches {}
foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    dict lappend trim_branches [trim_branch [sta::sta_to_db_pin $pin]] $pin
}
set aclk_pins [get_pins [all_registers -clock aclk -clock_pins]]
set free_pins [dict get $trim_branches root]
set clk_pins [get_pins [all_registers -clock clk -clock_pins]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins "[rtl_name $inst]/[[$iterm getMTerm] getName]"]
        if {[get_name [get_property $pin clocks]] eq "clk"} {
            lappend clk_pins $pin
        } else {
            lappend aclk_pins $pin
        }
    }
}

set free_mean [mean_late $free_pins]
trim_log [format "free registers %d, mean %.1f ps SS, %.1f ps FF" [llength $free_pins] {*}$free_mean]
trim_log [format "%-46s %6s %6s    %6s %6s" branch SS FF SS FF]

# Gated branches
set trim_count 0
set worst_share 0.0
dict for {gate_name pins} $trim_branches {
    if {$gate_name eq "root"} continue
    set gate [$block findInst $gate_name]
    lassign [mean_late $pins] ss ff
    set ss [expr {$ss - [lindex $free_mean 0]}]
    set ff [expr {$ff - [lindex $free_mean 1]}]
    if {[budget_share $ss $ff $trim_budget_ss $trim_budget_ff] <= $trim_keep_share} {
        trim_log [format "%-46s %+6.1f %+6.1f    kept" [rtl_name $gate] $ss $ff]
        set worst_share [expr {max($worst_share, [budget_share $ss $ff $trim_budget_ss $trim_budget_ff])}]
        continue
    }
    set knobs [list [list gate [flavour_settings [list $gate]]]]
    set below [buffers_below [[$gate findITerm GCLK] getNet]]
    if {[llength $below]} {
        lappend knobs [list tree [flavour_settings $below]]
    }
    set above [buffers_above [$gate findITerm CLK]]
    if {[llength $above]} {
        lappend knobs [list feed [flavour_settings $above]]
    }
    lassign [trim_group $gate_name $knobs $pins $free_mean $trim_budget_ss $trim_budget_ff] ss ff
    set worst_share [expr {max($worst_share, [budget_share $ss $ff $trim_budget_ss $trim_budget_ff])}]
    incr trim_count
}
trim_log [format "trimmed %d gated branches; worst share of the branch budgets %.2f" \
    $trim_count $worst_share]

# aclk against clk
# The balance chain's buffers are alike, so a setting of the chain takes
# its first N buffers to another flavour, which keeps the combinations few.
set clk_mean [mean_late $clk_pins]
set chain {}
foreach inst [$block getInsts] {
    if {[string match aclk_balance_* [$inst getName]]} {
        lappend chain $inst
    }
}
set chain [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $chain]
set knobs {}
if {[llength $chain]} {
    set counted {}
    foreach vt {L R SL} {
        for {set count 1} {$count <= [llength $chain]} {incr count} {
            set swaps {}
            foreach inst [lrange $chain 0 [expr {$count - 1}]] {
                set master [flavour_master $inst $vt]
                if {$master ne [$inst getMaster]} {
                    lappend swaps [list $inst $master]
                }
            }
            if {[llength $swaps] == $count} {
                lappend counted [list "${count}x$vt" $swaps]
            }
        }
    }
    lappend knobs [list chain $counted]
}
set aclk_tree {}
foreach inst [buffers_below [[$block findBTerm aclk] getNet]] {
    if {![string match aclk_balance_* [$inst getName]]} {
        lappend aclk_tree $inst
    }
}
if {[llength $aclk_tree]} {
    lappend knobs [list tree [flavour_settings $aclk_tree]]
}
lassign [trim_group aclk $knobs $aclk_pins $clk_mean $trim_offset_budget $trim_offset_budget] ss ff
trim_log [format "aclk after clk: %+.1f ps SS, %+.1f ps FF (budget %.0f)" $ss $ff $trim_offset_budget]
close $trim_report
