# Coalescing repair on estimated wires

# Estimate every net from placement
# The patch adds 146 cells to the apply window and joins new cones to nets
# of high fanout. The parent's extraction covers neither, and with it the
# first ECO read every path met while sign-off found the window 176 ps
# short at SS.
estimate_parasitics -placement
puts "patched, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew, then setup, then hold
# The setup margin covers the gap from these estimates to the routed wires.
repair_design -slew_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 4 -max_buffer_percent 1
puts "after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
