# dmu repair on the routed wires

# Read the routed wires of both corners
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
puts "routed, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Finish the clock trims on the routed wires
source flow/clock_trim.tcl

# Repair setup by sizing, then hold
# The hold margin covers the gap between this extraction and sign-off's.
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin 4 -max_buffer_percent 1
puts "after repair, on the routed wires of unchanged nets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
