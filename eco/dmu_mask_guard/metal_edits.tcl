# Mask write guard on placed spare gates

# The nets below are named as in dmu_coalesce's routed database, which
# make rebuilds exactly. Each one is checked against the pins that it must
# reach, so a changed database stops the edit instead of patching the
# wrong logic. The patch check proves the result against the revision's
# synthesized netlist before the layout stage runs.
set block [ord::get_db_block]
set guard_report [open $::env(ECO_REPORTS)/mask_guard_spares.txt w]
set guard_taken {}
set guard_units [$block getDbUnitsPerMicron]

proc guard_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "mask guard: no net $name"
    }
    return $net
}

proc guard_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "mask guard: no instance $name"
    }
    return $inst
}

# Check that a net drives a given pin, or is driven by one
proc guard_expect {net_name inst_name pin} {
    set iterm [[guard_inst $inst_name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
        error "mask guard: $inst_name/$pin is not on $net_name"
    }
}

proc guard_pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of the pins already on the given nets
proc guard_centre {nets} {
    set x 0
    set y 0
    set count 0
    foreach name $nets {
        foreach iterm [[guard_net $name] getITerms] {
            lassign [guard_pin_place $iterm] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A spare is free while its output is open and its inputs sit on spare ties
proc guard_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Take the nearest free spare of a function, from the register block's
# cluster first, then from any cluster
proc guard_spare {function centre} {
    global guard_taken
    lassign $centre cx cy
    foreach pattern {spare_regs_* spare_*} {
        set best ""
        set best_distance 0
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {![string match $pattern $name] || [string match *_tie_* $name] || [string match *_flop_* $name]} continue
            if {![string match ${function}_ASAP7_75t_* [[$inst getMaster] getName]]} continue
            if {$name in $guard_taken || ![guard_free $inst]} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            lappend guard_taken [$best getName]
            return [list $best $best_distance]
        }
    }
    error "mask guard: no free spare $function"
}

proc guard_connect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    $iterm connect $net
    $inst setDoNotTouch $held
}

# Wire a spare gate's inputs to existing nets and its output to a new net
proc guard_gate {function output inputs role} {
    global guard_report guard_units
    set nets {}
    dict for {pin name} $inputs {
        lappend nets $name
    }
    set centre [guard_centre $nets]
    lassign [guard_spare $function $centre] inst distance
    dict for {pin name} $inputs {
        guard_connect [$inst findITerm $pin] [guard_net $name]
    }
    set net [odb::dbNet_create [ord::get_db_block] $output]
    guard_connect [$inst findITerm Y] $net
    lassign [$inst getLocation] x y
    set line [format "%-28s %-22s %-22s at %8.3f %8.3f um, %6.2f um from its inputs' pins (%s)" \
        [$inst getName] [[$inst getMaster] getName] $output \
        [expr {double($x) / $guard_units}] [expr {double($y) / $guard_units}] \
        [expr {double($distance) / $guard_units}] $role]
    puts "mask guard: $line"
    puts $guard_report $line
    return $output
}

# Move a pin to another net
proc guard_move {inst_name pin net_name} {
    guard_connect [[guard_inst $inst_name] findITerm $pin] [guard_net $net_name]
    puts "mask guard: $inst_name/$pin -> $net_name"
    puts $::guard_report "$inst_name/$pin moved to $net_name"
}

# Anchors in the database
set mask_hold _31859_
set answer_bit0 {u_counters.ack_rdata\[0\]$_SDFF_PP0_}
set answer_bit0_next _08021_
set start_sampled net5937
set response_flop {u_regs.s_axi_bresp\[1\]$_SDFFE_PN0P_}
set response_gate _69433_
set response_hold _35156_
set data8_gate _61450_
set data9_gate _61446_
guard_expect $answer_bit0_next $answer_bit0 D
guard_expect $start_sampled input5938 Y
guard_expect $response_hold $response_gate B
guard_expect _05841_ {u_regs.state\[4\]$_DFF_P_} QN
guard_expect _00115_ {u_counters.ack$_SDFF_PN0_} QN
guard_expect _00215_ {u_regs.req_write$_SDFFE_PN0P_} QN
guard_expect _00933_ $answer_bit0 QN
guard_expect _00517_ {u_regs.log_bank_q\[0\]$_SDFFE_PN0P_} QN
guard_expect _00518_ {u_regs.log_bank_q\[1\]$_SDFFE_PN0P_} QN
guard_expect _28636_ $data8_gate B1
guard_expect _28622_ $data9_gate B1
guard_expect _00518_ $data9_gate B2
guard_expect _28626_ _61449_ B
guard_expect _27268_ _61449_ A2
guard_expect _27266_ _61426_ B
guard_expect _28628_ $data8_gate B2

# The hold select reaches the source mask bits and nothing else
proc guard_reaches_mask {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match {u_counters.source_mask*} [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
            return 1
        }
        if {$depth == 0} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                && [guard_reaches_mask [$output getNet] [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set mask_loads {}
foreach iterm [[guard_net $mask_hold] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && ![guard_reaches_mask [$output getNet] 2]} {
            error "mask guard: [$inst getName] on $mask_hold does not feed the source mask"
        }
    }
    lappend mask_loads $iterm
}
if {[llength $mask_loads] < 16} {
    error "mask guard: $mask_hold has [llength $mask_loads] loads, fewer than the mask's bits"
}

# Decide the guard: busy while a commit is open or cycle_start is sampled
set busy_n [guard_gate NOR2x1 mask_guard_busy_n [dict create A commit_open B $start_sampled] "commit busy, low"]
set refused [guard_gate NOR2x1 mask_guard_refused [dict create A $mask_hold B $busy_n] "refused mask write"]
set hold [guard_gate OR2x2 mask_guard_hold [dict create A $mask_hold B $refused] "source mask hold"]
foreach iterm $mask_loads {
    guard_connect $iterm [guard_net $hold]
}
puts "mask guard: [llength $mask_loads] source mask pins moved to $hold"
puts $guard_report "[llength $mask_loads] source mask pins moved from $mask_hold to $hold"

# Bit 0 resets to 1, and synthesis ORs the hold select's two halves into
# its data term instead. One half goes to the new hold select.
set mask_bit0_data _65652_
guard_expect net3526 $mask_bit0_data B
guard_expect net3524 $mask_bit0_data C
if {![guard_reaches_mask [[[guard_inst $mask_bit0_data] findITerm Y] getNet] 1]} {
    error "mask guard: $mask_bit0_data does not feed the source mask"
}
guard_move $mask_bit0_data C $hold

# Return the refusal in bit 0 of a write's answer
set answer [guard_gate OR2x2 mask_guard_answer0 [dict create A $answer_bit0_next B $refused] "answer bit 0"]
guard_move $answer_bit0 D $answer

# Answer SLVERR for a refused write in the core state
set core_ack [guard_gate NOR2x1 mask_guard_core_ack [dict create A _05841_ B _00115_] "core state and acknowledge"]
# A spare buffer holds the answer bit for the aclk response register,
# which samples it with 28 ps of hold uncertainty between the clocks.
set answer_delayed [guard_gate BUFx2 mask_guard_answer0_delay [dict create A _00933_] "answer bit 0 hold delay"]
set write_refused [guard_gate NOR2x1 mask_guard_write_refused [dict create A _00215_ B $answer_delayed] "write with refusal"]
set slave_error_n [guard_gate NAND2x1 mask_guard_slverr_n [dict create A $core_ack B $write_refused] "refusal answer, low"]
set response [guard_gate AND2x2 mask_guard_response1 [dict create A $response_hold B $slave_error_n] "response bit 1"]
guard_move $response_gate B $response

# Move the ID's version from bit 8 to bit 9
set data8 [guard_gate OR2x2 mask_guard_data8 [dict create A _00517_ B _27268_] "read data bit 8 without ID"]
guard_move $data8_gate B1 $data8
set bank1_n [guard_gate OR2x2 mask_guard_bank1_n [dict create A _00518_ B _27266_] "log bank bit 1, low"]
set data9 [guard_gate AND2x2 mask_guard_data9 [dict create A $bank1_n B _28626_] "read data bit 9 with ID"]
guard_move $data9_gate B1 _28628_
guard_move $data9_gate B2 $data9

close $guard_report
