proc buffer_counts {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      continue
    }
    if {![regexp {^[a-z]+} [lindex [split [$inst getName] /] end] kind]} {
      set kind netlist
    }
    dict incr counts "$kind $master"
  }
  return [lsort -index 0 -stride 2 $counts]
}

# late latency of a clock pin at one corner, in ns
proc latency {pin edge clock corner} {
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] $edge max] {
    if {[lindex $key 0] eq $clock && [lindex $key 1] eq $corner} {
      return [expr {$time * 1e9}]
    }
  }
  return {}
}

# memory clock pins run ahead of their capture registers by design, so they are reported apart
proc register_latencies {clock corner} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [$inst getName] 1
    }
  }
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[dict exists $macros [get_full_name [$pin instance]]]} {
      continue
    }
    set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    if {$edge ne ""} {
      lappend found {*}[latency $pin $edge $clock $corner]
    }
  }
  return $found
}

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
  puts $report "\nregister clock latency at slow, late, ns"
  puts $report [format "%-9s %6s %6s %6s %6s %8s" clock sinks min mean max spread]
  foreach clock {core_clk hclk} {
    set times [register_latencies $clock slow]
    set sorted [lsort -real $times]
    puts $report [format "%-9s %6d %6.3f %6.3f %6.3f %8.3f" $clock [llength $times] [lindex $sorted 0] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
  puts $report "limits for core_clk: insertion delay 2.7, skew 0.6"
  puts $report "\nsram clock pins at slow, late, ns"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set net [[$inst findITerm A_CLK] getNet]
      set driver [$net getFirstOutput]
      set source [expr {$driver eq "NULL" ? "port [$net getName]" : [[$driver getInst] getName]}]
      set pin [sta::find_pin [$inst getName]/A_CLK]
      puts $report "[latency $pin rise core_clk slow]  [$inst getName]/A_CLK <- $source"
    }
  }
  puts $report "\nbuffers and inverters by name and master"
  foreach {key count} [buffer_counts] {
    puts $report [format "%6d  %s" $count $key]
  }
  close $report
}
