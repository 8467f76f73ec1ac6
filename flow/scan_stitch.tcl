source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_root.tcl]
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc synchronizer_first_stage {inst} {
  return [string match stage1* [lindex [split [$inst getName] /] end]]
}

# serpentine order over an even number of columns, so that a chain starts and ends at the
# bottom of its strip, next to the south edge where the scan ports are
proc serpentine {flops columns} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[center $flop]}]]
  set size [expr {int(ceil([llength $by_x] / double($columns)))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $by_x [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 2 $part] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# scan flops by clock
set flops(core_clk) {}
set flops(hclk) {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    if {![info exists flops($root)]} {
      error "[$inst getName] is clocked from $root"
    }
    lappend flops($root) $inst
  }
}
puts "scan flops: [llength $flops(core_clk)] on core_clk, [llength $flops(hclk)] on hclk"

# chains 0 to 6 in vertical strips of equal flop count, chain 7 on hclk
set core_chains 7
set columns 6
set by_x [lsort -integer -index 1 [lmap flop $flops(core_clk) {list $flop {*}[center $flop]}]]
set size [expr {int(ceil([llength $by_x] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set strip [lmap entry [lrange $by_x [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] {lindex $entry 0}]
  set order($chain) [serpentine $strip $columns]
}
set order(7) [serpentine $flops(hclk) 2]

# a chain must not end on the first stage of a synchronizer
for {set chain 0} {$chain < 8} {incr chain} {
  set last [expr {[llength $order($chain)] - 1}]
  set position $last
  while {$position > 0 && [synchronizer_first_stage [lindex $order($chain) $position]]} {
    incr position -1
  }
  if {$position != $last} {
    set moved [lindex $order($chain) $position]
    set order($chain) [linsert [lreplace $order($chain) $position $position] end $moved]
  }
}

# stitch
set scan_enable [$block findNet scan_en]
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster sg13g2_buf_1]
set report [open [file join [file dirname $::env(FLOW_OUTPUT)] reports scan_chains.txt] w]
puts $report [format "%-5s %-8s %6s  %-40s %s" chain clock length first last]
for {set chain 0} {$chain < 8} {incr chain} {
  set previous [$block findNet scan_in\[$chain\]]
  foreach flop $order($chain) {
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm Q] connect $previous
    }
  }

  # the scan output was tied low until now
  # buffer_ports ran before the chains existed, so the port buffer is added here at the port;
  # without it the last flop drives the wire to the scan ports east of the tap memory directly
  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  set output [odb::dbNet_create $block scan_out_buffer_${chain}_net]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $output
  $port connect $output
  set pin [$port getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] was driven by [$tie getName]"
    }
    $iterm disconnect
    set used 0
    foreach item [$tie getITerms] {
      if {[$item isOutputSignal] && [$item getNet] ne "NULL"} {
        incr used
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $tied

  set clock [expr {$chain == 7 ? "hclk" : "core_clk"}]
  puts $report [format "%-5d %-8s %6d  %-40s %s" $chain $clock [llength $order($chain)] \
    [[lindex $order($chain) 0] getName] [[lindex $order($chain) end] getName]]
}
close $report

# scan enable tree and long chain links
# the enable is held by case analysis in both modes, and repair skips a constant net, so the hold
# is lifted while the enable's fanout of over 8,000 pins is buffered
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design {*}$repair_design_options
read_sdc $sdc(func)
set_placement_padding -global -left 1 -right 1
detailed_placement
report_design_area
global_connect

write_db $::env(FLOW_OUTPUT)
