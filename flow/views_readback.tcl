source [file join [file dirname [info script]] settings.tcl]
set views $::env(FLOW_VIEWS)
set report [open $::env(FLOW_OUTPUT) w]

# abstract
read_lef $tech_lef
read_lef $views/slc.lef
set master [[ord::get_db] findMaster slc]
set signal_pins 0
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
    lappend supply_pins "[$mterm getName] [$mterm getSigType], $shapes shapes on [lsort -unique $layers]"
  } else {
    incr signal_pins
  }
}
puts $report [format "lef: %s %.2f x %.2f um, %d signal pins" [$master getName] \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $signal_pins]
foreach line $supply_pins {
  puts $report "lef: $line"
}

# timing models, one corner a session as the chip reads them
set corner $::env(FLOW_CORNER)
read_liberty $views/slc_$corner.lib
set cell [get_lib_cells slc_$corner/slc]
puts $report [format "lib %s: area %.1f um2, %d pins" $corner [get_property $cell area] \
  [llength [get_lib_pins slc_$corner/slc/*]]]

# a chip-level netlist with the block alone, its ports on the chip's
set wrapper [file join [file dirname $::env(FLOW_OUTPUT)] readback_$corner.v]
set netlist [open $wrapper w]
set widths [dict create]
set directions [dict create]
foreach pin [get_lib_pins slc_$corner/slc/*] {
  set name [get_name $pin]
  set index -1
  regexp {^(\w+)\[(\d+)\]$} $name -> name index
  dict set directions $name [get_property $pin direction]
  if {![dict exists $widths $name] || [dict get $widths $name] < $index + 1} {
    dict set widths $name [expr {$index + 1}]
  }
}
set ports [dict keys $widths]
set declarations {}
set connections {}
foreach name $ports {
  set width [dict get $widths $name]
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
puts $netlist "module chip ([join $ports {, }]);"
puts $netlist [join $declarations \n]
puts $netlist "  slc u_slc (\n[join $connections ",\n"]\n  );"
puts $netlist "endmodule"
close $netlist
read_verilog $wrapper
link_design chip

create_clock -name core_clk -period 7.52 [get_ports core_clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
# with ideal clocks the timer drops the insertion delay held in the model's arcs
set_propagated_clock [all_clocks]
set_load 0.010 [all_outputs]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set_input_delay -clock core_clk 3.0 [get_ports {rx*_tvalid rx*_tdata[*]}]
set_output_delay -clock core_clk 3.4 [get_ports {out*_tvalid out*_tdata[*]}]
set_input_delay -clock hclk 5.5 [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set_output_delay -clock hclk 5.0 [get_ports {hrdata[*] hreadyout hresp}]

foreach {label from to} {
  "rx input, 3.0 ns outside" {rx0_tdata[*]} {}
  "stream output, 3.4 ns outside" {} {out0_tdata[*]}
  "ahb input, 5.5 ns outside" {hwdata[*]} {}
  "ahb output, 5.0 ns outside" {} {hrdata[*]}} {
  set ends [expr {$from ne "" ? [list -from [get_ports $from]] : [list -to [get_ports $to]]}]
  set scratch [file rootname $::env(FLOW_OUTPUT)].paths
  report_checks {*}$ends -format end > $scratch
  set channel [open $scratch r]
  set text [read $channel]
  close $channel
  file delete $scratch
  foreach line [split $text \n] {
    if {[regexp {^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> pin required arrival slack verdict]} {
      puts $report [format "lib %s: %s, %s required %s ns, arrival %s ns, slack %s ns" $corner $label $pin $required $arrival $slack]
    }
  }
}
close $report
