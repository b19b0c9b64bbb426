# Simulation netlist from a database

set database $::env(NETLIST_DB)
set netlist $::env(NETLIST_OUT)
read_db $database

# Drop taps, fillers and decaps. They have no signal pins and no
# functional model.
set physical {}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals} {
        incr count
    } else {
        lappend physical [$master getName]
    }
}

write_verilog -remove_cells $physical $netlist
puts "wrote $netlist from $database, $count instances"
puts "left out masters without signal pins: [lsort $physical]"
