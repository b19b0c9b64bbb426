# Metal-only edit that moves a spare

set inst [[ord::get_db_block] findInst spare_regs_29]
$inst setDoNotTouch 0
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 540}] $y
puts "fault: spare_regs_29 moved by one site pitch"
