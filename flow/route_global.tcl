source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set ::clock_tree_built 1
read_sdc $sdc(func)

# layers
# clock nets stay on Metal4 and above, where the trunk's long runs meet the least capacitance, and
# Metal2 and Metal3 are kept freer than in the placement estimate, which shortens detailed routing;
# Metal5 keeps more room, since the memory registers in their rows below the north macros left one
# gcell over at 0.15
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.1 TopMetal1 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# trunk wires at double width and spacing
create_ndr -name clock_trunk -spacing 2* -width 2*
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clock_(trunk|arm)_[0-9]_net$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]
set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports]
global_route -verbose -congestion_report_file $reports/${stage}_congestion.rpt

# antennas, before the router's own passes
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

write_db $::env(FLOW_OUTPUT)

estimate_parasitics -global_routing
report_clock_skew -setup
report_stage $reports/${stage}_func.txt "mode func, $stage.odb, propagated clocks, global route parasitics"
# shift constraints replace func ones on the same ports and clocks
read_sdc $sdc(shift)
report_stage $reports/${stage}_shift.txt "mode shift, $stage.odb, propagated clocks, global route parasitics"
