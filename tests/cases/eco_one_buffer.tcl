# ECO case: one buffer

# Insert a buffer ahead of one data register's D pin.
set target [get_pins u_regs.s_axi_rdata\[25\]*/D]
if {[llength $target] != 1} {
    error "eco case: expected one D pin of u_regs.s_axi_rdata\[25\], found [llength $target]"
}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $target \
    -buffer_name eco_case_buffer -net_name eco_case_net
