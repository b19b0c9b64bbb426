# dmu_fast repair on the routed wires

# Read the routed wires of both corners
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
puts "routed, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Finish the clock trims on the routed wires
source flow/clock_trim.tcl

# Repair setup by sizing first, then with buffers where sizing leaves a
# miss. cycle_start crosses the die from its pin on the west edge to the
# sequencer beside the receive links, on cells that are SLVT from end to
# end after placement (run 12), so only the drive and buffering of its
# wires can still move. Both keep 5 ps for the gap between this
# extraction and sign-off's.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_buffering
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
# The hold margin covers the gap between this extraction and sign-off's.
repair_timing -hold -hold_margin 4 -max_buffer_percent 1
puts "after repair, on the routed wires of unchanged nets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
