source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# matrix channels
# the channel between the two macros of a matrix pair is blocked for global placement only. Left
# open, it took the high end of a multiplier whose other cells sat beyond the lower macro, and the
# router, with no layer below TopMetal1 free over an SRAM, took each crossing net round the
# macro's end at three to four times its estimated length. The rows take the memory registers
# after placement
set channels {}
set matrices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_matrix_ram* [$inst getName]]} {
    lappend matrices [$inst getBBox]
  }
}
foreach lower $matrices {
  foreach upper $matrices {
    if {[$upper yMin] <= [$lower yMax] || [$upper xMin] >= [$lower xMax] || [$upper xMax] <= [$lower xMin]} {
      continue
    }
    set x0 [expr {max(min([$lower xMin], [$upper xMin]) - $macro_halo * $dbu, [$core xMin]) / double($dbu)}]
    set x1 [expr {min(max([$lower xMax], [$upper xMax]) + $macro_halo * $dbu, [$core xMax]) / double($dbu)}]
    set y0 [expr {([$lower yMax] + $macro_halo * $dbu) / double($dbu)}]
    set y1 [expr {([$upper yMin] - $macro_halo * $dbu) / double($dbu)}]
    lappend channels [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density 40]
    puts [format "channel blocked for global placement: %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
  }
}

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

foreach channel $channels {
  odb::dbBlockage_destroy $channel
}

# memory registers at the pins
# each memory's capture registers and the cells that drive its data, address and enable pins are
# moved to the first row beside its pin edge, under their pins, and later steps only legalize them;
# this keeps the read wire short after the clock-to-output of 5.3 ns and gives each macro input one
# short net. A region fence does not serve here: the global placer counts every macro as fixed area
# inside a region and diverges, and the detailed placer crashes on group fences
set halo [expr {round($macro_halo * $dbu)}]
set row [expr {round($row_height * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set members {}
  set pin_y {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    if {[string match A_DOUT* $name]} {
      lappend pin_y [[$iterm getBBox] yMin]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend members [list [$load getInst] $pin_x]
        }
      }
    } elseif {[regexp {^A_(DIN|ADDR|MEN|WEN|REN)} $name]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        lappend members [list [$driver getInst] $pin_x]
      }
    }
  }

  set box [$inst getBBox]
  set rows_bottom [$core yMin]
  if {[tcl::mathfunc::max {*}$pin_y] < ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {$rows_bottom + ([$box yMin] - $halo - $rows_bottom) / $row * $row - $row}]
  } else {
    set y [expr {$rows_bottom + ([$box yMax] + $halo - $rows_bottom + $row - 1) / $row * $row}]
  }
  set left [expr {max([$box xMin], [$core xMin])}]
  set right [expr {min([$box xMax], [$core xMax])}]
  set members [lsort -unique -index 0 $members]
  foreach member $members {
    lassign $member cell pin_x
    set width [[$cell getMaster] getWidth]
    $cell setLocation [expr {min(max($pin_x - $width / 2, $left), $right - $width)}] $y
  }
  puts [format "%s: %d registers and pin drivers moved to the row at %.2f um" [$inst getName] [llength $members] \
    [expr {$y / double($dbu)}]]
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design {*}$repair_design_options

# legal placement, so that the supply and early checks see every cell on a row
set_placement_padding -global -left 1 -right 1
detailed_placement
report_design_area

# supplies of the new buffers
global_connect

write_db $::env(FLOW_OUTPUT)
