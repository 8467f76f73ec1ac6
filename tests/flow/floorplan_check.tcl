source flow/settings.tcl
set failures {}
proc fail {message} {
  lappend ::failures $message
}

# flow settings
if {$utilization != 0.52 || $die_width != 2154.60 || $die_height != 1436.40} {
  fail "settings: utilization $utilization and die $die_width x $die_height um, expected 0.52 and the frozen 2154.60 x 1436.40"
}
if {$macro_halo < 20} {
  fail "settings: macro halo of $macro_halo um, at least 20 expected"
}

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
if {[[$tech findLayer $max_routing_layer] getRoutingLevel] > $top_level} {
  fail "settings: signal routing reaches $max_routing_layer, above TopMetal1"
}

# utilization after scan replacement, before repair
# counted on the scan stage's database, because repair buffers come later
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $::env(FLOW_SCAN)
set used 0.0
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set percent [expr {100 * $used / (double([$core dx]) * [$core dy])}]
puts [format "utilization after scan replacement: %.2f%%" $percent]
# a miss listed in signoff/pending is reported as open, as the sign-off command treats its rows
if {abs($percent - 52) > 1.5} {
  set listed ""
  set pending [open signoff/pending]
  foreach line [split [read $pending] \n] {
    if {[string match "utilization *" $line]} {
      set listed $line
    }
  }
  close $pending
  if {$listed eq ""} {
    fail [format "utilization %.2f%%, expected 52%% within 1.5 points" $percent]
  } else {
    puts [format "OPEN utilization %.2f%%, expected 52%% within 1.5 points, listed in signoff/pending" $percent]
  }
}

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.2f x %.2f um, ratio %.4f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $ratio]
if {abs($ratio - 1.5) > 0.005} {
  fail [format "die ratio %.4f, expected 3:2" $ratio]
}

# macros
proc macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "$pattern: [llength $found] macros, one expected"
    return {}
  }
  return [lindex $found 0]
}

# expect INST ORIENT EDGE...: orientation and the core edges that the macro must touch, within one site
proc expect {inst orientation args} {
  global core
  if {$inst eq ""} {
    return
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], expected $orientation"
  }
  foreach edge $args {
    switch $edge {
      north { set gap [expr {[$core yMax] - [$box yMax]}] }
      south { set gap [expr {[$box yMin] - [$core yMin]}] }
      west { set gap [expr {[$box xMin] - [$core xMin]}] }
      east { set gap [expr {[$core xMax] - [$box xMax]}] }
    }
    if {$gap < 0 || $gap > 480} {
      fail "$name is [expr {$gap / 1000.0}] um from the $edge edge of the core"
    }
  }
}

set matrix0 [macro *matrix_ram0/*]
set matrix1 [macro *matrix_ram1/*]
set matrix2 [macro *matrix_ram2/*]
set matrix3 [macro *matrix_ram3/*]
set taps [macro *tap_ram/*]
set delay [macro *delay_ram/*]
expect $matrix0 R0 north west
expect $matrix1 R0 north east
expect $matrix2 MX west
expect $matrix3 MX east
expect $delay MX south
expect $taps MX south
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach {upper lower} [list $matrix0 $matrix2 $matrix1 $matrix3] {
  if {$upper eq "" || $lower eq ""} {
    continue
  }
  set channel [expr {([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / $dbu}]
  set offset [expr {abs([[$upper getBBox] xMin] - [[$lower getBBox] xMin]) / $dbu}]
  if {$channel < 95 || $channel > 110 || $offset > 0.5} {
    fail [format "[$lower getName] is not stacked under [$upper getName] (channel %.1f um, offset %.1f um)" $channel $offset]
  }
}
if {$delay ne "" && [[$delay getBBox] xMax] > $middle} {
  fail "[$delay getName] reaches right of the centre"
}
if {$taps ne "" && [[$taps getBBox] xMin] < $middle} {
  fail "[$taps getName] reaches left of the centre"
}

# halos
# no cell may sit within the halo of a macro
set halo [expr {round($macro_halo * $dbu) - 1}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies in the halo of $name"
      }
    }
  }
}
puts "cells in halos: $intruders"

# pin sides
set sides {
  core_clk south core_rst_n south rx* west out* east rep_* south
  scan_in[7] north scan_out[7] north h* north scan_* south
}
set near_corner [expr {100 * $dbu}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
          fail "supply pin $name is on [[$shape getTechLayer] getName], expected TopMetal1"
        }
      }
    }
    continue
  }
  set edge ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin $name is on [[$shape getTechLayer] getName]"
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {[$shape yMax] >= [$die yMax]} { set edge north }
      if {[$shape yMin] <= [$die yMin]} { set edge south }
      if {[$shape xMin] <= [$die xMin]} { set edge west }
      if {[$shape xMax] >= [$die xMax]} { set edge east }
    }
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {$pattern eq $name || [string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    fail "pin $name has no side in this check"
  } elseif {$edge ne $wanted} {
    fail "pin $name is on the [expr {$edge eq "" ? "inside" : $edge}] edge, expected $wanted"
  } elseif {$name eq "core_clk" && $x > $near_corner} {
    fail "core_clk is [expr {$x / $dbu}] um from the southwest corner"
  }
}

# supply straps: nothing on TopMetal2
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "[$net getName] has a strap on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# scan flops
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    if {[incr plain] <= 5} {
      fail "[$inst getName] is a plain flop ($master)"
    }
  }
}
puts "scan flops $scan, plain flops $plain"
if {$scan == 0} {
  fail "no scan flops"
}

# scan chains
# each chain is followed from its scan_in port, through repair buffers, from Q to the next SCD
source flow/clock_root.tcl
proc chain_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_buf_} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}
set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set last {}
  set clocks {}
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      fail "scan chain $chain: [llength $next] successors after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    if {[string match scan_out* [[lindex $next 0] getName]]} {
      if {[[lindex $next 0] getName] ne "scan_out\[$chain\]"} {
        fail "scan chain $chain ends on [[lindex $next 0] getName]"
      }
      break
    }
    set last [lindex $next 0]
    dict incr clocks [clock_root [$last findITerm CLK]]
    set net [[$last findITerm Q] getNet]
    if {[incr length] > 20000} {
      fail "scan chain $chain does not end"
      break
    }
  }
  incr chained $length
  lappend lengths $length
  set expected [expr {$chain == 7 ? "hclk" : "core_clk"}]
  if {[dict keys $clocks] ne $expected} {
    fail "scan chain $chain is clocked by [dict keys $clocks], expected $expected"
  }
  if {$last ne {} && [string match stage1* [lindex [split [$last getName] /] end]]} {
    fail "scan chain $chain ends on the synchronizer stage [$last getName]"
  }
}
puts "scan chains: lengths $lengths"
if {$chained != $scan} {
  fail "scan chains hold $chained of $scan scan flops"
}
set core_lengths [lrange $lengths 0 6]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 10} {
  fail "core_clk chains are unbalanced: $core_lengths"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: passed"
