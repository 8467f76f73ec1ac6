source [file join [file dirname [info script]] .. flow settings.tcl]

# typical corner
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(POWER_ODB)
set clock_tree_built 1
read_sdc $sdc(func)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "SPEF [file tail $::env(POWER_SPEF)]"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set parasitics "estimated from the global route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# window
set window [open $::env(POWER_WINDOW) r]
while {[gets $window line] >= 0} {
  lassign $line key value
  set window_info($key) $value
}
close $window
set window_ns [expr {$window_info(end_ns) - $window_info(start_ns)}]
if {$window_info(errors) != 0} {
  puts "power_report: the bench reported $window_info(errors) errors before the end of the window"
  exit 1
}

# toggles and high time of every net bit of the dut, one line for each
set bits [dict create]
set activity [open $::env(POWER_ACTIVITY) r]
while {[gets $activity line] >= 0} {
  if {![regexp {^([^\t]+)\t(\d+)\t([0-9.]+)$} $line -> name toggles high]} {
    puts "power_report: unreadable line in $::env(POWER_ACTIVITY): $line"
    exit 1
  }
  dict set bits $name [list $toggles $high]
}
close $activity
if {![dict exists $bits core_clk]} {
  puts "power_report: no core_clk in $::env(POWER_ACTIVITY)"
  exit 1
}

# the clock must show exactly the cycles of the window
set clock_period [get_property [get_clocks core_clk] period]
set clock_toggles [lindex [dict get $bits core_clk] 0]
set expected_toggles [expr {2.0 * $window_ns / $clock_period}]
if {abs($clock_toggles - $expected_toggles) > 2} {
  puts "power_report: core_clk toggles $clock_toggles times in the activity file, expected $expected_toggles"
  exit 1
}

proc activity {bit} {
  lassign $bit toggles high
  list [expr {$toggles / $::window_ns}] [expr {min(1.0, $high / $::window_ns)}]
}

# every pin on a net takes the activity of the net
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set simulated [dict create]
set nets 0
set nets_annotated 0
set unmatched_nets {}
set inputs 0
set inputs_annotated 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets
  set name [string map {\\ ""} [$net getName]]
  if {![dict exists $bits $name]} {
    lappend unmatched_nets $name
    continue
  }
  incr nets_annotated
  lassign [activity [dict get $bits $name]] density duty
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
    foreach pin $pins {
      dict set simulated [get_full_name $pin] $density
    }
  }
  # clock ports take their activity from the clock itself, and refuse any other
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr inputs
      incr inputs_annotated
      if {[$bterm getName] ni $clock_ports} {
        set_power_activity -input_ports [get_ports [$bterm getName]] -density $density -duty $duty
      }
    }
  }
}

# OpenSTA propagates activity only from roots and register outputs, so the nets driven by the
# SRAM outputs, which have a clock arc and no register model, keep no activity whatever is set
set macro_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend macro_nets [string map {\\ ""} [[$iterm getNet] getName]]
      }
    }
  }
}
set pins_on_macros {}

# what the power was computed with, whatever was set
set pins_from_simulation 0
set pins_other {}
set pins_differing {}
set origins [dict create]
set origin_examples [dict create]
foreach inst [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "user"} {
      incr pins_from_simulation
      continue
    }
    lappend pins_other [get_full_name $pin]
    dict incr origins $origin
    if {[dict get $origins $origin] <= 10} {
      dict lappend origin_examples $origin "[get_full_name $pin] [format %.4g $density]"
    }
    # density in transitions per second here, per ns as set
    if {![dict exists $simulated [get_full_name $pin]]
        || abs($density - 1e9 * [dict get $simulated [get_full_name $pin]]) > 0.01 * $density} {
      if {$origin eq "unknown" && [string map {\\ ""} [get_full_name [get_nets -of_objects $pin]]] in $macro_nets} {
        lappend pins_on_macros [get_full_name $pin]
      } else {
        lappend pins_differing [get_full_name $pin]
      }
    }
  }
}
set pins_counted [expr {$pins_from_simulation + [llength $pins_other]}]

# power
with_output_to_variable power_table { report_power -digits 6 }
set groups {}
foreach line [split $power_table \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    puts "power_report: no $group line in report_power"
    puts $power_table
    exit 1
  }
}
set standard_cell 0.0
foreach group {Sequential Combinational Clock} {
  set standard_cell [expr {$standard_cell + [lindex [dict get $groups $group] 3]}]
}

# every instance, for the breakdown of a run
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  set table [open $::env(POWER_INSTANCES) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [get_cells *] {
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] \
      {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
}

set report [open $::env(POWER_OUTPUT) w]
puts $report "run $window_info(run)"
puts $report [format "window %.1f to %.1f ns, %.0f core_clk cycles" $window_info(start_ns) $window_info(end_ns) \
  [expr {$window_ns / $clock_period}]]
puts $report "database [file tail $::env(POWER_ODB)], parasitics $parasitics"
puts $report "activity from a gate-level run of [file tail $::env(POWER_NETLIST)], bench errors in the window $window_info(errors)"
puts $report "nets annotated $nets_annotated of $nets, primary inputs $inputs_annotated"
puts $report [format "pins annotated from the simulation %d of %d (%.2f%%)" \
  $pins_from_simulation $pins_counted [expr {100.0 * $pins_from_simulation / $pins_counted}]]
dict for {origin count} $origins {
  puts $report "pins at the $origin activity of OpenSTA $count"
}
puts $report "pins differing from the simulation by over 1%: [llength $pins_differing], and on SRAM outputs\
  [llength $pins_on_macros]"
puts $report ""
puts $report [format "%-14s %12s %12s %12s %12s" group internal switching leakage total]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  puts $report [format "%-14s %12.4e %12.4e %12.4e %12.4e" $group {*}[dict get $groups $group]]
}
puts $report ""
puts $report [format "standard_cell_w %.6e" $standard_cell]
puts $report [format "macro_w %.6e" [lindex [dict get $groups Macro] 3]]
puts $report "nets_unannotated [llength $unmatched_nets]"
puts $report "pins_unannotated [llength $pins_other]"
foreach name [lrange $unmatched_nets 0 49] {
  puts $report "net missing from the activity $name"
}
dict for {origin examples} $origin_examples {
  foreach example $examples {
    puts $report "pin at the $origin activity $example"
  }
}
foreach name [lrange $pins_differing 0 49] {
  puts $report "pin differing from the simulation $name"
}
close $report

if {[llength $pins_differing] > 0} {
  puts "power_report: [llength $pins_differing] pins are not at their simulated activity, first [lindex $pins_differing 0]"
  exit 1
}

if {[llength $unmatched_nets] > 0} {
  puts "power_report: [llength $unmatched_nets] nets have no activity, first [lindex $unmatched_nets 0]"
  exit 1
}
