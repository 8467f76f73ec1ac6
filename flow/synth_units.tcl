source [file join [file dirname [info script]] settings.tcl]

# cell areas
foreach lib $liberty(slow) {
  set file [open $lib]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([\w!]+)"?\s*\)} $line -> cell]} {
      set current $cell
    } elseif {[info exists current] && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set area($current) $value
      unset current
    }
  }
  close $file
}

# instances of each module in the netlist
set file [open $::env(FLOW_INPUT)]
while {[gets $file line] >= 0} {
  if {[regexp {^module\s+(\S+?)\s*\(} $line -> module]} {
    set cells($module) {}
  } elseif {[regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> type instance] && $type ne "module"} {
    lappend cells($module) $type $instance
  }
}
close $file

proc kind {type} {
  switch -regexp -- $type {
    {^sg13g2_(buf|dlygate)} { return buffer }
    {^sg13g2_tie} { return tie }
    {^sg13g2_s?df|^sg13g2_dl[hl]} { return flop }
    {^sg13g2_s?lgcp} { return gate }
    {^RM_} { return macro }
    {^sg13g2_} { return logic }
  }
  return module
}

# logic, flops, clock gates, buffers and area of a module with everything below it
proc count {module} {
  global cells area
  set total [dict create logic 0 flop 0 gate 0 buffer 0 tie 0 macro 0 area 0.0]
  foreach {type instance} $cells($module) {
    set kind [kind $type]
    if {$kind eq "module"} {
      dict for {key value} [count $type] {
        dict set total $key [expr {[dict get $total $key] + $value}]
      }
      continue
    }
    dict incr total $kind
    if {$kind in {logic flop gate}} {
      dict set total area [expr {[dict get $total area] + $area($type)}]
    }
  }
  return $total
}

set report [open $::env(FLOW_OUTPUT) w]
puts $report [format "%-16s %-28s %8s %7s %6s %8s %5s %11s" unit module logic flops gates buffers ties "area um2"]
set all [count $design]
set glue $all
foreach {type instance} $cells($design) {
  if {[kind $type] eq "module"} {
    set unit [count $type]
    dict for {key value} $unit {
      dict set glue $key [expr {[dict get $glue $key] - $value}]
    }
    regexp {^\\?([^$]+)} $type -> name
    puts $report [format "%-16s %-28s %8d %7d %6d %8d %5d %11.0f" $instance $name \
      {*}[dict values [dict remove $unit macro]]]
  }
}
puts $report [format "%-16s %-28s %8d %7d %6d %8d %5d %11.0f" (top) $design {*}[dict values [dict remove $glue macro]]]
puts $report [format "%-16s %-28s %8d %7d %6d %8d %5d %11.0f" total $design {*}[dict values [dict remove $all macro]]]
puts $report "macros: [dict get $all macro]"
close $report
