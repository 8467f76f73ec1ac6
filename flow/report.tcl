source [file join [file dirname [info script]] load.tcl]
estimate_parasitics -placement

proc unit {pin} {
  set path [split $pin /]
  if {[llength $path] == 1} {
    return (port)
  }
  if {[llength $path] == 2} {
    return (top)
  }
  return [lindex $path 0]
}

set report [open $::env(FLOW_OUTPUT) w]
puts $report "mode $mode, [file tail $::env(FLOW_INPUT)], ideal clocks, placement parasitics"
puts $report [format "%-6s %10s %10s %10s %10s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
foreach corner $corners {
  puts $report [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# worst endpoints by unit, slow corner
puts $report "\nworst setup endpoints at slow"
puts $report [format "%8s  %-10s %-10s %s" slack from to "start -> end"]
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 60 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  puts $report [format "%8.3f  %-10s %-10s %s -> %s" [get_property $end slack] [unit $start] [unit $finish] $start $finish]
}
close $report
