# Netlist of a database after metal-only edits

read_db $::env(ECO_INPUT)
foreach edit $::env(ECO_EDITS) {
    puts "ECO edit $edit"
    source $edit
}

# Leave out cells without signal pins, as the netlist simulations do
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(ECO_NETLIST)
puts "wrote $::env(ECO_NETLIST)"
