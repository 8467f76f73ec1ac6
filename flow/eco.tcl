source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
set block [ord::get_db_block]
set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]
set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports]

# settings of the round
if {![info exists repair_design_round]} {
  set repair_design_round 1
}
if {![info exists setup_margin]} {
  set setup_margin 0.0
}

# extraction
# the rules file holds one model, so the corners differ only in capacitance, scaled as the
# sign-off extraction scales it: 1.12 at slow, 0.88 at fast, resistance as extracted
set capacitance_scale {slow 1.12 fast 0.88}
foreach corner $corners {
  set spef($corner) [file rootname $::env(FLOW_OUTPUT)]_$corner.spef
}

# extraction rewrites the router's wires, which detailed_route then rejects (DRT-1010), so each
# database is extracted in a session of its own
proc extract {database} {
  upvar #0 platform_dir platform_dir capacitance_scale capacitance_scale spef spef
  set commands [list "read_db $database" "define_process_corner -ext_model_index 0 typical" \
    "extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules"]
  dict for {corner scale} $capacitance_scale {
    lappend commands "adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale" "write_spef $spef($corner)"
  }
  exec openroad -no_init -no_splash -exit << [join $commands \n] >@ stdout 2>@ stderr
}

# the parasitics are read after each mode's constraints, since a set_load read later
# is timed wrongly on the port nets until they are read again
proc annotate {mode} {
  upvar #0 sdc sdc corners corners spef spef
  read_sdc $sdc($mode)
  foreach corner $corners {
    read_spef -corner $corner $spef($corner)
  }
}

# counted from the report, since sta::max_fanout_violation_count crashed in this session
proc violators {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

proc record {when} {
  upvar #0 corners corners timing timing violations violations
  foreach mode {shift func} {
    annotate $mode
    foreach corner $corners {
      lappend timing [format "%-7s %-6s %-6s %10.3f %10.3f %10.3f %10.3f" $when $mode $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    lappend violations [format "%-7s %-6s %6d %6d %6d %6d %6d" $when $mode \
      [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
      [violators max_slew] [violators max_capacitance] [violators max_fanout]]
  }
  set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0]
  lappend timing [format "%-7s worst func setup at slow %.3f: %s -> %s" $when [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc write_report {} {
  upvar #0 reports reports stage stage timing timing violations violations changes changes antennas antennas
  set report [open $reports/$stage.txt w]
  puts $report "$stage, in-session extraction, propagated clocks"
  puts $report [format "%-7s %-6s %-6s %10s %10s %10s %10s" "" mode corner "setup wns" "setup tns" "hold wns" "hold tns"]
  puts $report [join $timing \n]
  puts $report "\nviolating endpoints and pins, both corners"
  puts $report [format "%-7s %-6s %6s %6s %6s %6s %6s" "" mode setup hold slew cap fanout]
  puts $report [join $violations \n]
  puts $report "\n[join $antennas \n]"
  puts $report [join $changes \n]
  close $report
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# global route of the routed database
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.1 TopMetal1 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# before
extract $::env(FLOW_INPUT)
set timing {}
set violations {}
record before
set antennas [list "antenna nets before [check_antennas]"]
set changes {}

# repair
# global route estimates stand in for the nets that repair changes, and the extraction is read
# over them for every other net; estimated any earlier, they stop repair_design with EST-0104
remove_fillers
set places_before [cell_places]
set pins_before [net_pins]

estimate_parasitics -global_routing
annotate shift

# shift first, with hold only, since its setup has slack to spare and repair_design on nets that
# func repair_timing had changed stopped with RSZ-0074
repair_timing -hold -hold_margin 0.03

# func is read over the shift parasitics, so its port nets keep the shift loads
read_sdc $sdc(func)

# the extracted sram output and data input nets carry more capacitance than the estimate that
# repair_design buffers by, so it works to a margin; at 20% on slew, the read enable of
# u_matrix_ram0 still came out 5% over its limit once rerouted (r11)
if {$repair_design_round} {
  repair_design -slew_margin 30 -cap_margin 20
} else {
  puts "eco: repair_design left out in this round"
}

# setup repair only sizes and swaps pins
# buffer removal merges nets that the incremental global route has not seen yet, which stops
# repair_timing with GRT-0013, and new nets have no route to estimate from, so rebuffering
# strung 38 buffers onto one path in u_rls/u_mac and took it to -3.4 ns once routed
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin 0.03

# slew at the inputs, on the extraction
# repair_design buffers by global-route estimates and the second round does not run it, so an
# extracted input that comes within slew_guard of its limit gets a buffer of its own beside it:
# on r13 the read enable A_REN of u_matrix_ram3 reached 0.6023 ns against 0.5952 at the slow corner,
# from 0.45 ns at its nor2_2, which also drives a register 130 um away. The check reads the
# worst slew_rows pins of each corner and fails if the report cannot be read; the report gives
# slew and limit to two decimals, well inside the guard's 0.06 ns at the slow corner. The
# extraction is not read again here: over the nets that repair_design split it brings back the
# whole wire, which put 20 buffers on false slews of 2.5 to 3.2 ns in a trial.
set slew_guard 0.10
set slew_rows 200
set slew_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set slew_pins {}
foreach corner $corners {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count $slew_rows -corner $corner
  set text [sta::redirect_string_end]
  set rows 0
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} {
      continue
    }
    incr rows
    if {$slew > (1.0 - $slew_guard) * $limit} {
      dict set slew_pins $name "$corner $slew $limit"
    }
  }
  if {!$rows} {
    error "eco: no slew rows read at $corner from report_check_types:\n$text"
  }
}
set slew_added 0
set core [$block getCoreArea]
dict for {name reading} $slew_pins {
  set iterm [$block findITerm [string map {\\ ""} $name]]
  if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] eq "CLOCK"
      || [[$iterm getNet] getSigType] eq "CLOCK"} {
    puts "eco: slew at $name ($reading) left, not a data input"
    lappend changes "slew left at $name: $reading"
    continue
  }
  set net [$iterm getNet]
  set suffix [incr slew_added]
  set buffer [odb::dbInst_create $block $slew_buffer slew_buffer_$suffix]
  set output [odb::dbNet_create $block slew_buffer_net_$suffix]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $iterm disconnect
  $iterm connect $output
  # beside the pin, outside the macro's halo; the legalization below moves it to a free site
  set pin_box [$iterm getBBox]
  set px [$pin_box xMin]
  set py [$pin_box yMin]
  set master_box [[$iterm getInst] getBBox]
  set halo_dbu [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    if {$py - [$master_box yMin] < [$master_box yMax] - $py} {
      set py [expr {[$master_box yMin] - $halo_dbu - [$slew_buffer getHeight]}]
    } else {
      set py [expr {[$master_box yMax] + $halo_dbu}]
    }
  }
  set x [expr {min(max($px, [$core xMin]), [$core xMax] - [$slew_buffer getWidth])}]
  set y [expr {min(max($py, [$core yMin]), [$core yMax] - [$slew_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: slew at $name ($reading), sg13g2_buf_4 slew_buffer_$suffix beside it"
  lappend changes "slew buffer at $name: $reading"
}

# scan input buffers
# the chains were stitched after buffer_ports, so a scan input still meets its first flop directly
# and gets a buffer at the port here; it is added after the repairs, since an odb edit before the
# estimate left no route to estimate from (EST-0005) and insert_buffer crashed on a single load
set port_buffer [[ord::get_db] findMaster sg13g2_buf_1]
set core [$block getCoreArea]
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set direct {}
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend direct $iterm
    }
  }
  if {![llength $direct]} {
    continue
  }
  set name [string map {[ "" ] ""} [$port getName]]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_buffer]
  set output [odb::dbNet_create $block ${name}_buffer_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $direct {
    $iterm disconnect
    $iterm connect $output
  }
  set pin [$port getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[$port getName]: buffer at the port for [llength $direct] direct loads"
}

# legalize only new and resized cells
set locked {}
dict for {name place} $places_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq [lindex $place 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the routed rows hold diodes closer to their neighbours than the padding, which check_placement reports
set_placement_padding -global -left 0 -right 0

# nets whose pins changed or moved
set places_after [cell_places]
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set added 0
set resized 0
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    incr added
  } elseif {[dict get $places_before $name] eq $place} {
    continue
  } elseif {[lindex [dict get $places_before $name] 0] ne [lindex $place 0]} {
    incr resized
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set removed [expr {[dict size $places_before] + $added - [dict size $places_after]}]
lappend changes "cells added $added, resized $resized, removed $removed; nets rerouted [dict size $touched]"

if {![dict size $touched]} {
  lappend changes "nothing to repair, [file tail $::env(FLOW_INPUT)] copied through"
  write_report
  file copy -force $::env(FLOW_INPUT) $::env(FLOW_OUTPUT)
  exit
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

# reroute
dict for {name unused} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1

# antennas that the rerouting made
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas -iterations 5 -ratio_margin 30
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
}
lappend antennas "antenna nets after [check_antennas -report_file $reports/${stage}_antenna.rpt]"
set drc [open $reports/${stage}_drc.rpt]
lappend changes "routing violations after [regexp -all -line {violation type} [read $drc]]"
close $drc

write_db $::env(FLOW_OUTPUT)

# after
extract $::env(FLOW_OUTPUT)
record after
write_report
