# bad input: the write strobe of the engine's tap port takes the core reset asynchronously again
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $liberty(slow) {
  read_liberty $lib
}
read_verilog $::env(FLOW_INPUT)
link_design $design

set strobe ""
set reset ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_rls/tap_write$*} [$inst getName]]} {
    set strobe $inst
  } elseif {[string match {u_handoff/load_wait$*} [$inst getName]]} {
    set reset [[$inst findITerm RESET_B] getNet]
  }
}
if {$strobe eq "" || $reset eq ""} {
  error "u_rls/tap_write or u_handoff/load_wait not found"
}
set pin [$strobe findITerm RESET_B]
$pin disconnect
$pin connect $reset
puts "reset: [$strobe getName] RESET_B on [$reset getName]"
write_db $::env(FLOW_OUTPUT)
