# Mask guard without the sampled cycle_start

# Take the guard's cycle_start input off and give it commit_open, so that
# a write at the edge that opens a commit is let through.
set inst [[[[ord::get_db_block] findNet mask_guard_busy_n] getFirstOutput] getInst]
$inst setDoNotTouch 0
set pin [$inst findITerm B]
$pin disconnect
$pin connect [[ord::get_db_block] findNet commit_open]
$inst setDoNotTouch 1
puts "fault: [$inst getName]/B moved to commit_open"
