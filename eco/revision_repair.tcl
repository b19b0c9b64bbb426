# Revision repair on the parent's routed wires

# Read the parent's extracted wires
# New nets have none, so their pins alone load the drivers here.
read_spef -corner slow $::env(ECO_PARENT_SPEF)
read_spef -corner fast $::env(ECO_PARENT_SPEF)
puts "patched, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold, on violated paths alone
# Margins here would reach into the frozen base and count against the
# revision's share of changed cells.
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 4 -max_buffer_percent 1
puts "after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
