source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a clock buffer at a point in um, placed and held there
proc clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# nets take a suffix, since a netlist may not hold a cell and a net of one name
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] ${name}_net]
}

proc mean_latency {flops} {
  # arrivals are read from the timing graph, which only a timing query brings up to date
  worst_slack -max
  set times {}
  foreach flop $flops {
    set pin [sta::find_pin [$flop getName]/CLK]
    lappend times {*}[latency $pin rise core_clk slow]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# core_clk sinks
# registers on the port net are the free ones, the rest sit behind clock gates
set clock_net [[$block findBTerm core_clk] getNet]
set gates {}
set free {}
set srams {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
  } elseif {[$master getName] eq $clock_gate_master} {
    lappend gates $inst
  } else {
    lappend free $inst
  }
}
puts "core_clk: [llength $free] free registers, [llength $gates] clock gates, [llength $srams] srams"

# sram clock pins come off the net until the tree is built
foreach sram $srams {
  [$sram findITerm A_CLK] disconnect
}

# trunk
# buf_16 stages cost about 0.14 ns each at the slow corner while a few hundred um of upper-layer
# wire cost little, so the trunk has one buffer at the port, one at the turn and one in the middle
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set middle_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set middle_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set trunk_x [expr {$port_x + 20}]
set trunk_cell sg13g2_buf_16
set previous $clock_net
set trunk_nets {}
set index 0
foreach point [list [list $trunk_x 30] [list $trunk_x $middle_y] [list $middle_x $middle_y]] {
  set next [new_net clock_trunk_$index]
  clock_buffer clock_trunk_$index $trunk_cell {*}$point $previous $next
  lappend trunk_nets $next
  set previous $next
  incr index
}

# an H from the middle: east and west arms, then a tap point in the middle of each quadrant
set quarter_x [expr {([microns [$core xMax]] - [microns [$core xMin]]) / 4}]
set quarter_y [expr {([microns [$core yMax]] - [microns [$core yMin]]) / 4}]
foreach side {0 1} {
  set arm($side) [new_net clock_arm_$side]
  clock_buffer clock_arm_$side $trunk_cell [expr {$middle_x + ($side ? 1 : -1) * $quarter_x}] $middle_y $previous $arm($side)
  lappend trunk_nets $arm($side)
}
foreach quadrant {0 1 2 3} {
  set tap_x [expr {$middle_x + ($quadrant % 2 ? 1 : -1) * $quarter_x}]
  set tap_y [expr {$middle_y + ($quadrant / 2 ? 1 : -1) * $quarter_y}]
  set gate_net($quadrant) [new_net clock_gates_$quadrant]
  set free_net($quadrant) [new_net clock_free_$quadrant]
  clock_buffer clock_gates_$quadrant $trunk_cell $tap_x $tap_y $arm([expr {$quadrant % 2}]) $gate_net($quadrant)
  set free_root($quadrant) [clock_buffer clock_free_$quadrant $trunk_cell $tap_x [expr {$tap_y + 8}] \
    $arm([expr {$quadrant % 2}]) $free_net($quadrant)]
  set free_flops($quadrant) {}
}

# sinks move to the tap of their quadrant
# the roots are cells outside the tree's buffer list, or the tree builder takes their nets as built
proc quadrant_of {inst} {
  upvar #0 middle_x middle_x middle_y middle_y
  lassign [center $inst] x y
  return [expr {([microns $x] > $middle_x ? 1 : 0) + ([microns $y] > $middle_y ? 2 : 0)}]
}
foreach flop $free {
  set quadrant [quadrant_of $flop]
  [$flop findITerm CLK] connect $free_net($quadrant)
  lappend free_flops($quadrant) $flop
}

# clock gates are cloned once for each quadrant that holds their registers
# a gate whose registers spread across the die, such as a tap bank segment, otherwise needs a
# subtree of over a nanosecond below it; the clones share the enable and the test enable
set clones 0
foreach gate $gates {
  set groups {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [quadrant_of [$iterm getInst]] $iterm
    }
  }
  set home [quadrant_of $gate]
  if {![dict exists $groups $home]} {
    set home [lindex [dict keys $groups] 0]
  }
  [$gate findITerm CLK] connect $gate_net($home)
  dict for {quadrant sinks} $groups {
    if {$quadrant == $home} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$quadrant]
    $clone setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $clone setPlacementStatus PLACED
    foreach pin {GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm CLK] connect $gate_net($quadrant)
    set gated [new_net [$gate getName]_$quadrant]
    [$clone findITerm GCLK] connect $gated
    foreach iterm $sinks {
      $iterm connect $gated
    }
    lappend gates $clone
    incr clones
  }
}
puts "clock gate clones: $clones"

set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|arm|gates)_[0-9]$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# subtrees, keyed by the clock pin of their root: the registers of each gate and of each free root
set subtrees {}
foreach gate $gates {
  set flops {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend flops [$iterm getInst]
    }
  }
  if {[llength $flops]} {
    dict set subtrees [$gate findITerm CLK] $flops
  }
}
foreach quadrant {0 1 2 3} {
  if {[llength $free_flops($quadrant)]} {
    dict set subtrees [$free_root($quadrant) findITerm A] $free_flops($quadrant)
  }
}

# trees below the taps, behind each gate and on hclk
# the names go over as one plain string, because list quoting would double the escapes in them
set tree_nets {}
foreach quadrant {0 1 2 3} {
  lappend tree_nets [$gate_net($quadrant) getName] [$free_net($quadrant) getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 300 -repair_clock_nets -apply_ndr none
report_cts

# sram clocks join their capture gate, so reads launch a gate delay and a subtree ahead of capture
set sram_gates {}
foreach sram $srams {
  set wrapper [file dirname [$sram getName]]
  set gate [$block findInst $wrapper/u_capture_gate/u_cell]
  if {$gate eq "NULL"} {
    error "[$sram getName]: no capture gate at $wrapper/u_capture_gate/u_cell"
  }
  [$sram findITerm A_CLK] connect [[$gate findITerm CLK] getNet]
  dict set sram_gates [$gate getName] [$sram findITerm A_CLK]
}

# fanout of the tree
# the tree builder leaves the first buffer of a small H driving all its leaf buffers, up to 32, so
# each clock net over the kit's limit of 8 is cut into groups by place. Where its input net has room
# the driver is copied for each group, which keeps the depth, else each group gets a buffer below it.
# An sram clock pin stays with its capture gate.
proc clock_nets {roots} {
  set found {}
  set queue $roots
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf} $master]} {
        set output [$inst findITerm X]
      } elseif {[regexp {^sg13g2_inv} $master]} {
        set output [$inst findITerm Y]
      } elseif {$master eq $::clock_gate_master && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

proc load_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# halves across the longer side until each group fits
proc load_groups {units limit} {
  set count [load_count $units]
  if {$count <= $limit} {
    return [list $units]
  }
  set xs [lsort -integer [lmap unit $units {lindex $unit 0}]]
  set ys [lsort -integer [lmap unit $units {lindex $unit 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set first {}
  set second {}
  set taken 0
  foreach unit [lsort -integer -index $axis $units] {
    if {$taken < $count / 2} {
      lappend first $unit
      incr taken [llength [lindex $unit 2]]
    } else {
      lappend second $unit
    }
  }
  return [concat [load_groups $first $limit] [load_groups $second $limit]]
}

proc centroid {units} {
  set sum_x 0
  set sum_y 0
  foreach unit $units {
    incr sum_x [lindex $unit 0]
    incr sum_y [lindex $unit 1]
  }
  return [list [expr {$sum_x / [llength $units]}] [expr {$sum_y / [llength $units]}]]
}

# loads of a clock net by place; an sram clock pin goes with its capture gate
proc load_units {net} {
  set units {}
  set macros 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      incr macros
      continue
    }
    set pins [list $iterm]
    if {[dict exists $::sram_gates [$inst getName]]} {
      lappend pins [dict get $::sram_gates [$inst getName]]
      incr macros -1
    }
    lappend units [list {*}[center $inst] $pins]
  }
  return [list $units $macros]
}

# where the driver's input net has room the driver is copied for each group, which keeps the
# depth, else each group gets a buffer below it
proc drive_groups {net groups limit} {
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  set copies 0
  if {[regexp {^sg13g2_buf} $master]} {
    set input [[$driver findITerm A] getNet]
    set loads 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set copies [expr {$loads + [llength $groups] - 1 <= $limit}]
  }
  if {$copies} {
    $driver setLocation {*}[centroid [lindex $groups 0]]
    set groups [lrange $groups 1 end]
  }
  foreach group $groups {
    lassign [centroid $group] x y
    set name clock_split_[incr ::split_count]
    set output [new_net $name]
    if {$copies} {
      clock_buffer $name $master [microns $x] [microns $y] $input $output
    } else {
      clock_buffer $name sg13g2_buf_8 [microns $x] [microns $y] $net $output
    }
    foreach unit $group {
      foreach iterm [lindex $unit 2] {
        $iterm connect $output
      }
    }
  }
}

proc split_fanout {net limit} {
  lassign [load_units $net] units macros
  if {[load_count $units] + $macros <= $limit} {
    return
  }
  drive_groups $net [load_groups $units $limit] $limit
  split_fanout $net $limit
}

set split_count 0
foreach net [clock_nets [list $clock_net [[$block findBTerm hclk] getNet]]] {
  split_fanout $net 8
}
puts "clock nets split for fanout: $split_count buffers"
set_placement_padding -global -left 1 -right 1
detailed_placement

# gate outputs
# the gate cell is small, and a tree root placed a few hundred um away left it 0.54 ns into a
# 0.08 pF net with a 0.52 ns edge (u_k_gate in r10), so a long gated net gets a buf_8 at the gate
set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  lassign [center $inst] x0 y0
  set x1 $x0
  set y1 $y0
  foreach iterm [$gated getITerms] {
    lassign [center [$iterm getInst]] x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {[microns [expr {$x1 - $x0 + $y1 - $y0}]] < 60} {
    continue
  }
  lassign [center $inst] x y
  set driven [new_net [$inst getName]_out]
  [$inst findITerm GCLK] connect $driven
  clock_buffer [$inst getName]_out sg13g2_buf_8 [microns $x] [microns $y] $driven $gated
  incr gate_buffers
}
puts "gate output buffers: $gate_buffers"
set_placement_padding -global -left 1 -right 1
detailed_placement

# clock slew at the registers
# a leaf net that reaches a few registers far apart, such as the capture registers of the srams
# in the channels, gave a 0.18 ns edge at the typical corner (r10), against 0.15 ns. Such a net
# is halved by place until the slow corner's estimate at its registers is under 0.18 ns.
proc register_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

set ::clock_tree_built 1
set slew_splits 0
for {set round 0} {$round < 3} {incr round} {
  read_sdc $sdc(func)
  estimate_parasitics -placement
  worst_slack -max
  set slow_nets {}
  foreach net [clock_nets [list $clock_net]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getPlacementStatus] eq "FIRM"} {
      continue
    }
    if {[register_slew $net] > 0.18} {
      lappend slow_nets $net
    }
  }
  puts [format "clock slew round %d: %d nets over 0.18 ns" $round [llength $slow_nets]]
  if {![llength $slow_nets]} {
    break
  }
  foreach net $slow_nets {
    lassign [load_units $net] units macros
    set count [load_count $units]
    if {[llength $units] < 2} {
      continue
    }
    drive_groups $net [load_groups $units [expr {$count - 1}]] 8
    incr slew_splits
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
}
puts "clock nets halved for slew: $slew_splits"

# subtrees meet one target
# buf_2 stages go ahead of each subtree's root until its mean latency meets a common target.
# Legalization spreads a chain and adds wire, so the first round pads 70% of each gap and the second
# finishes it with the delay that a stage showed in place.
proc delay_pin {iterm master} {
  set inst [$iterm getInst]
  set index 0
  while {[[ord::get_db_block] findInst [$inst getName]_delay_$index] ne "NULL"} {
    incr index
  }
  set name [$inst getName]_delay_$index
  lassign [center $inst] x y
  set delayed [new_net $name]
  clock_buffer $name $master [microns $x] [microns $y] [$iterm getNet] $delayed
  $iterm connect $delayed
}

proc legalized_means {groups} {
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  estimate_parasitics -placement
  set means {}
  dict for {pin flops} $groups {
    dict set means $pin [mean_latency $flops]
  }
  set sorted [lsort -real [dict values $means]]
  puts [format "%d clock pins, mean latency %.3f to %.3f ns" [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
  return $means
}

set ::clock_tree_built 1
read_sdc $sdc(func)
set first [legalized_means $subtrees]
# the deepest subtrees are left up to 0.2 ns above the target, within the skew limit, since padding
# every other subtree up to them takes the insertion delay over its limit
set target [expr {[tcl::mathfunc::max {*}[dict values $first]] - 0.2}]
set stages {}
dict for {pin mean} $first {
  dict set stages $pin [expr {max(0, int(0.7 * ($target - $mean) / 0.1))}]
  for {set k 0} {$k < [dict get $stages $pin]} {incr k} {
    delay_pin $pin sg13g2_buf_2
  }
}

set second [legalized_means $subtrees]
dict for {pin mean} $second {
  set count [dict get $stages $pin]
  set step [expr {$count ? max(0.05, ($mean - [dict get $first $pin]) / $count) : 0.1}]
  for {set k 0} {$k < round(($target - $mean) / $step)} {incr k} {
    delay_pin $pin sg13g2_buf_2
  }
}
legalized_means $subtrees

# padding below the gates
# A stage ahead of a gate runs in every cycle, while one between the gate and its registers stops
# with them, so a gate's padding moves below it as far as its enable's setup slack allows. The gate
# then sees the clock earlier by the stages moved, and 0.6 ns of that slack is kept. The capture
# gates keep their padding ahead, because their memory clock pins hang on the gate's clock net.
# A stage is found by its exact name. Gate names hold escaped brackets, which a glob pattern
# would read as a character class.
proc is_gate_stage {gate name} {
  set prefix [$gate getName]_delay_
  set length [string length $prefix]
  expr {[string equal -length $length $prefix $name] && [string is digit -strict [string range $name $length end]]}
}

proc gate_padding {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_gate_stage $gate [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

proc delay_below {gate master} {
  set index 0
  while {[[ord::get_db_block] findInst [$gate getName]_delay_$index] ne "NULL"} {
    incr index
  }
  set name [$gate getName]_delay_$index
  lassign [center $gate] x y
  set gated [[$gate findITerm GCLK] getNet]
  set driven [new_net $name]
  [$gate findITerm GCLK] connect $driven
  clock_buffer $name $master [microns $x] [microns $y] $driven $gated
}

read_sdc $sdc(func)
estimate_parasitics -placement
worst_slack -max
set moved_stages 0
set moved_gates 0
dict for {pin flops} $subtrees {
  set gate [$pin getInst]
  if {[[$gate getMaster] getName] ne $clock_gate_master || [dict exists $sram_gates [$gate getName]]} {
    continue
  }
  set chain [gate_padding $gate]
  if {![llength $chain]} {
    continue
  }
  set gate_clock [sta::find_pin [$gate getName]/CLK]
  set head [sta::find_pin [[lindex $chain end] getName]/A]
  set step [expr {([latency $gate_clock rise core_clk slow] - [latency $head rise core_clk slow]) / [llength $chain]}]
  # the property is in ns already
  set slack [get_property [sta::find_pin [$gate getName]/GATE] slack_max]
  set count [expr {min([llength $chain], int(($slack - 0.6) / max($step, 0.05)))}]
  puts [format "gate %s: %d stages of %.3f ns, enable slack %.3f ns, %d moved" [$gate getName] [llength $chain] $step $slack $count]
  for {set k 0} {$k < $count} {incr k} {
    set stage [lindex $chain $k]
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm X] getNet]
    [$gate findITerm CLK] connect $input
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    delay_below $gate sg13g2_buf_2
  }
  if {$count > 0} {
    incr moved_stages $count
    incr moved_gates
  }
}
puts "padding stages moved below their gates: $moved_stages at $moved_gates gates"
legalized_means $subtrees

# slew, capacitance and fanout of the signal nets, which the tree and its legalization moved
read_sdc $sdc(func)
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement

# port budgets follow the tree
read_sdc $sdc(func)
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# repair, setup first, then hold in both modes, then setup again for what hold repair moved
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin 0.03
read_sdc $sdc(shift)
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03
read_sdc $sdc(func)
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering
detailed_placement
check_placement -verbose
report_design_area
global_connect

write_db $::env(FLOW_OUTPUT)

set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]
set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports]
estimate_parasitics -placement
report_stage $reports/${stage}_func.txt "mode func, $stage.odb, propagated clocks, placement parasitics"
# shift constraints replace func ones on the same ports and clocks
read_sdc $sdc(shift)
report_stage $reports/${stage}_shift.txt "mode shift, $stage.odb, propagated clocks, placement parasitics"
