# ==============================================================================
# eco_cell_moved.tcl
# Deliberate fault: one spare moved during the patch
# ==============================================================================

set spare [[ord::get_db_block] findInst spare_03_xor2]
lassign [$spare getLocation] x y
$spare setLocation [expr {$x + 480}] $y
puts "eco fault: spare_03_xor2 moved by one site"
