# bad input: matrix 2 pulled 40 um east, out of its column and off the west edge
read_db $::env(FLOW_INPUT)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *matrix_ram2/* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 40000}] $y
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(FLOW_OUTPUT)
