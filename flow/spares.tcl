# Spare cells

set spare_gates {NAND2x1 NOR2x1 INVx1 AND2x2 OR2x2 AOI22x1 OAI22x1 XOR2x1 AO21x1 BUFx2}
set spare_flop SDFHx1

# Place a cluster of spare gates and flops around a point, inputs tied low.
# Every four cells share a tie cell of their own, because one tie for a
# whole cluster of 400 pins breaks the slew limit. Gates are dont_touch.
# Flops take clk, so that they join the tree and no register is unclocked,
# and are left free because a dont_touch flop stops the clock tree builder.
proc add_spares {name x y gates flops} {
    global spare_gates spare_flop
    set db [ord::get_db]
    set block [ord::get_db_block]
    set spares {}
    for {set index 0} {$index < $gates} {incr index} {
        set type [lindex $spare_gates [expr {$index % [llength $spare_gates]}]]
        lappend spares [odb::dbInst_create $block [$db findMaster ${type}_ASAP7_75t_R] spare_${name}_$index]
    }
    for {set index 0} {$index < $flops} {incr index} {
        lappend spares [odb::dbInst_create $block [$db findMaster ${spare_flop}_ASAP7_75t_L] spare_${name}_flop_$index]
    }

    # Tie each group of four to its own tie cell.
    set cells {}
    set group 0
    foreach spare $spares {
        if {[llength $cells] % 5 == 0} {
            set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${name}_tie_$group]
            set tie_net [odb::dbNet_create $block spare_${name}_low_$group]
            [$tie findITerm L] connect $tie_net
            lappend cells $tie
            incr group
        }
        foreach term [$spare getITerms] {
            if {[$term isInputSignal]} {
                $term connect $tie_net
            }
        }
        if {[string match *_flop_* [$spare getName]]} {
            [$spare findITerm CLK] connect [[$block findBTerm clk] getNet]
        }
        lappend cells $spare
    }

    # Lay the cluster out in rows of eight around the point.
    set index 0
    foreach cell $cells {
        set column [expr {$index % 8 - 4}]
        set row [expr {$index / 8 - [llength $cells] / 16}]
        $cell setLocation [um [expr {$x + 1.6 * $column}]] [um [expr {$y + 0.54 * $row}]]
        $cell setPlacementStatus PLACED
        incr index
    }
    return [llength $cells]
}

# The placed centre of a module's registers
proc centre_of {module} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [insts_under [module_paths $module]] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} {
        error "no placed cell of $module"
    }
    return [list [to_um [expr {$sum_x / $count}]] [to_um [expr {$sum_y / $count}]]]
}

# Most spares go beside the apply window, for the coalescing change, and
# beside the register block, for the overrun flag. A light grid covers the
# rest of the core below the bank row.
set added 0
incr added [add_spares apply {*}[centre_of dmu_apply] 160 16]
incr added [add_spares regs {*}[centre_of dmu_regs] 48 8]
set core [[ord::get_db_block] getCoreArea]
set bank_bottom [to_um [$core yMax]]
foreach bank [insts_of_master fakeram7_256x34] {
    set bank_bottom [expr {min($bank_bottom, [to_um [[$bank getBBox] yMin]])}]
}
set cluster 0
for {set x [expr {[to_um [$core xMin]] + 20}]} {$x < [to_um [$core xMax]] - 10} {set x [expr {$x + 40}]} {
    for {set y [expr {[to_um [$core yMin]] + 15}]} {$y < $bank_bottom - 5} {set y [expr {$y + 30}]} {
        incr added [add_spares grid_$cluster $x $y 8 1]
        incr cluster
    }
}

# Connect the supplies before dont_touch, which global_connect skips.
global_connect
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_*_low_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "added $added spare cells"
