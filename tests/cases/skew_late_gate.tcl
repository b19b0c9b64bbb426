# Skew fault: a late clock gate

# Put three buffers ahead of the answer gate's clock pin, about 75 ps at SS.
set block [ord::get_db_block]
set gate [$block findInst u_counters.u_answer_gate.u_icg]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
for {set index 0} {$index < 3} {incr index} {
    set clock_pin [$gate findITerm CLK]
    set buffer [odb::dbInst_create $block $master skew_fault_buffer_$index]
    set net [odb::dbNet_create $block skew_fault_net_$index]
    [$buffer findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
}
