source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(POWER_ODB)
set block [ord::get_db_block]

proc value_of {dictionary key} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return 0
}

proc unit_of {name} {
  if {[string first / $name] < 0} {
    return top
  }
  return [lindex [split $name /] 0]
}

proc is_register {master} {
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}
}

proc is_repeater {master} {
  regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# walk the clock trees from the clock ports; a repeater is tagged with the gate above it, or
# with the port when no gate is above it
array set gate_above {}
array set tree_sinks {}
set gated_registers 0
set free_registers 0
proc walk {net root parents} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master getName] eq $::clock_gate_master && $pin eq "CLK"} {
      set ::kind($name) "clock gate"
      foreach parent $parents {
        lappend ::tree_sinks($parent) gate
      }
      set gclk [$inst findITerm GCLK]
      if {[$gclk getNet] ne "NULL"} {
        walk [$gclk getNet] $name {}
      }
    } elseif {[is_repeater $master]} {
      set ::gate_above($name) $root
      set next [output_net $inst]
      if {$next ne "NULL"} {
        walk $next $root [concat $parents [list $name]]
      } else {
        foreach parent [concat $parents [list $name]] {
          lappend ::tree_sinks($parent) load
        }
      }
    } elseif {([is_register $master] && $pin eq "CLK") || ([$master getType] eq "BLOCK" && $pin eq "A_CLK")} {
      set gated [expr {$root ni $::clock_ports}]
      if {[is_register $master]} {
        set ::kind($name) [expr {$gated ? "register behind a gate" : "register without a gate"}]
      }
      foreach parent $parents {
        lappend ::tree_sinks($parent) [expr {$gated ? "gated" : "free"}]
      }
    }
  }
}

set clock_ports {core_clk hclk}
foreach port $clock_ports {
  walk [[$block findBTerm $port] getNet] $port {}
}

foreach name [array names gate_above] {
  set sinks [lsort -unique $tree_sinks($name)]
  if {$gate_above($name) ni $clock_ports} {
    set kind($name) "clock buffer below a gate"
  } elseif {"gate" in $sinks} {
    set kind($name) "clock buffer above the gates"
  } elseif {"free" in $sinks} {
    set kind($name) "clock buffer feeding registers without a gate"
  } else {
    set kind($name) "clock load"
  }
}

# the unit of a clock buffer is the unit of the registers and gates it reaches, when there is one
proc reached_units {net} {
  set units {}
  if {$net eq "NULL"} {
    return $units
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        set units [concat $units [reached_units $next]]
      }
    } else {
      lappend units [unit_of [$inst getName]]
    }
  }
  lsort -unique $units
}

# instances by power
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}
set table [open $::env(POWER_INSTANCES) r]
gets $table
set rows {}
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  set name [string map {\\ ""} $name]
  set inst [dict get $instances $name]
  set name [$inst getName]
  if {[info exists kind($name)]} {
    set what $kind($name)
  } elseif {[regexp {^sg13g2_(fill|decap|antenna|tie)} $cell]} {
    set what "filler, antenna and tie"
  } elseif {[$inst getMaster] ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
    set what memory
  } elseif {[is_register [$inst getMaster]]} {
    set what "register off the clock trees"
  } else {
    set what logic
  }
  if {[info exists gate_above($name)]} {
    set units [reached_units [output_net $inst]]
    set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "shared"}]
  } else {
    set unit [unit_of $name]
  }
  lappend rows [list $name $cell $what $unit $internal $switching $leakage $total]
}
close $table
set rows [lsort -real -decreasing -index 7 $rows]

set total 0.0
set count_by_kind {}
set power_by_kind {}
set power_by_unit {}
set power_by_both {}
foreach row $rows {
  lassign $row name cell what unit internal switching leakage power
  set total [expr {$total + $power}]
  dict incr count_by_kind $what
  dict set power_by_kind $what [expr {[value_of $power_by_kind $what] + $power}]
  dict set power_by_unit $unit [expr {[value_of $power_by_unit $unit] + $power}]
  dict set power_by_both [list $unit $what] [expr {[value_of $power_by_both [list $unit $what]] + $power}]
}

set output [open $::env(POWER_OUTPUT) w]
puts $output [format "%d instances, %.3f mW" [llength $rows] [expr {1000.0 * $total}]]
puts $output [format "registers on the clock trees: %d behind a gate, %d without" \
  [value_of $count_by_kind "register behind a gate"] [value_of $count_by_kind "register without a gate"]]
puts $output ""
puts $output "by kind"
foreach {what power} [lsort -stride 2 -index 1 -real -decreasing $power_by_kind] {
  puts $output [format "  %-46s %6d %9.3f mW %6.1f%%" $what [dict get $count_by_kind $what] \
    [expr {1000.0 * $power}] [expr {100.0 * $power / $total}]]
}
puts $output ""
puts $output "by unit"
foreach {unit power} [lsort -stride 2 -index 1 -real -decreasing $power_by_unit] {
  puts $output [format "  %-12s %9.3f mW %6.1f%%" $unit [expr {1000.0 * $power}] [expr {100.0 * $power / $total}]]
}
puts $output ""
puts $output "by unit and kind, above 0.05 mW"
foreach {key power} [lsort -stride 2 -index 1 -real -decreasing $power_by_both] {
  if {$power >= 0.05e-3} {
    puts $output [format "  %-12s %-46s %9.3f mW" {*}$key [expr {1000.0 * $power}]]
  }
}
puts $output ""
puts $output "top 30 instances"
puts $output [format "  %-60s %-18s %-46s %-10s %9s" instance cell kind unit mW]
foreach row [lrange $rows 0 29] {
  lassign $row name cell what unit internal switching leakage power
  puts $output [format "  %-60s %-18s %-46s %-10s %9.4f" $name $cell $what $unit [expr {1000.0 * $power}]]
}
close $output
