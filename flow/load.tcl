source [file join [file dirname [info script]] settings.tcl]

define_corners {*}$corners
foreach corner $corners {
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
}

if {[file extension $::env(FLOW_INPUT)] eq ".v"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_verilog $::env(FLOW_INPUT)
  link_design $design
} else {
  read_db $::env(FLOW_INPUT)
}

set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
read_sdc $sdc($mode)
source $platform_dir/setRC.tcl
foreach corner $corners {
  set scale [dict get $capacitance_scale $corner]
  dict for {layer rc} $layer_rc {
    lassign $rc resistance capacitance
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  dict for {via resistance} $via_resistance {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
  lassign $signal_wire_rc resistance capacitance
  set_wire_rc -corner $corner -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  lassign $clock_wire_rc resistance capacitance
  set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
}
set_dont_use $dont_use
