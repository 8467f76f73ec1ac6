source [file join [file dirname [info script]] load.tcl]

proc report_stage {file title} {
  upvar #0 corners corners
  set report [open $file w]
  puts $report $title
  puts $report [format "%-6s %10s %10s %10s %10s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
  foreach corner $corners {
    puts $report [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $report
}

set ::clock_tree_built 1
read_sdc $sdc(func)

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]
set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports]
global_route -verbose -congestion_report_file $reports/${stage}_congestion.rpt

write_db $::env(FLOW_OUTPUT)

estimate_parasitics -global_routing
report_clock_skew -setup
report_clock_latency
report_stage $reports/${stage}_func.txt "mode func, $stage.odb, propagated clocks, global route parasitics"
# shift constraints replace func ones on the same ports and clocks
read_sdc $sdc(shift)
report_stage $reports/${stage}_shift.txt "mode shift, $stage.odb, propagated clocks, global route parasitics"
