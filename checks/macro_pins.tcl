source flow/settings.tcl

set input $::env(MACRO_PINS_INPUT)
set output $::env(MACRO_PINS_OUTPUT)
set lines {}

proc finish {verdict} {
  global lines output
  set result [open $output w]
  foreach line $lines {
    puts $result $line
  }
  puts $result "macro_pins: $verdict"
  close $result
  exit [expr {$verdict ne "pass"}]
}

foreach file [list $input $tech_lef $cell_lef {*}$macro_lefs {*}$liberty(slow) $sdc(func)] {
  if {![file exists $file]} {
    finish "miss $file is missing"
  }
}

# cell facts from the Liberty text: sequential cells, the asynchronous pins of each with the level
# that holds them inactive, memories and their clock pins, constant outputs, buffers and inverters
proc read_cells {file} {
  global sequential async_pins memory clock_pin constant follower
  set channel [open $file r]
  set cell ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell $name
      set async_pins($cell) {}
    } elseif {$cell eq ""} {
      continue
    } elseif {[regexp {^\s*(ff|latch|statetable)\s*\(} $line]} {
      set sequential($cell) 1
    } elseif {[regexp {^\s*memory\s*\(} $line]} {
      set memory($cell) 1
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*clock\s*:\s*"?true"?} $line]} {
      set clock_pin($cell,$pin) 1
    } elseif {[regexp {^\s*(clear|preset)\s*:\s*"([^"]*)"} $line -> kind expression]} {
      foreach {term negated name suffix} [regexp -all -inline {(!?)\s*([A-Za-z_][A-Za-z0-9_]*)('?)} $expression] {
        set inactive [expr {($negated ne "" || $suffix ne "") ? 1 : 0}]
        if {[lsearch -exact $async_pins($cell) $name] < 0} {
          lappend async_pins($cell) $name $inactive
        }
      }
    } elseif {[regexp {^\s*function\s*:\s*"\s*([^"]*?)\s*"} $line -> function]} {
      if {$function eq "0" || $function eq "1"} {
        set constant($cell) $function
      } elseif {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $function]} {
        set follower($cell) [list $function 0]
      } elseif {[regexp {^(?:!\s*([A-Za-z_][A-Za-z0-9_]*)|\(?([A-Za-z_][A-Za-z0-9_]*)\)?')$} $function -> a b]} {
        set follower($cell) [list "$a$b" 1]
      }
    }
  }
  close $channel
}

foreach lib $liberty(slow) {
  read_cells $lib
  read_liberty $lib
}

# ports held by case analysis in functional mode
set held_ports {}
set channel [open $sdc(func) r]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> value names]} {
    foreach name $names {
      dict set held_ports $name $value
    }
  }
}
close $channel

if {[file extension $input] eq ".v"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  if {[catch {read_verilog $input} message] || [catch {link_design $design} message]} {
    finish "miss $input is not read: $message"
  }
} elseif {[catch {read_db $input} message]} {
  finish "miss $input is not read: $message"
}
set block [ord::get_db_block]

# the level that a net holds, through buffers and inverters from a tie cell, or "" when none
proc held_level {net {depth 0}} {
  global constant follower sequential
  if {$net eq "NULL" || $depth > 16} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[info exists constant($master)]} {
    return $constant($master)
  }
  if {![info exists follower($master)] || [info exists sequential($master)]} {
    return ""
  }
  lassign $follower($master) input invert
  set iterm [$inst findITerm $input]
  if {$iterm eq "NULL"} {
    return ""
  }
  set level [held_level [$iterm getNet] [expr {$depth + 1}]]
  if {$level eq ""} {
    return ""
  }
  return [expr {$level ^ $invert}]
}

# start points of a pin's fan-in cone, stopped at registers and ports
proc cone_starts {net} {
  global sequential memory
  set starts {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      lappend starts [list undriven "an unconnected pin"]
      continue
    }
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set driven 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend starts [list port [$bterm getName]]
        set driven 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driven 1
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[info exists sequential($master)] || [info exists memory($master)]} {
        lappend starts [list register $inst]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
    if {!$driven} {
      lappend starts [list undriven [$net getName]]
    }
  }
  return [lsort -unique $starts]
}

# every input pin of every macro but its clocks
set macros 0
set pins 0
set reached [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists memory($master)]} {
    continue
  }
  incr macros
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [info exists clock_pin($master,$pin_name)]} {
      continue
    }
    incr pins
    foreach start [cone_starts [$iterm getNet]] {
      dict lappend reached $start "[$inst getName]/$pin_name"
    }
  }
}
if {$macros == 0} {
  finish "miss no macro in $input"
}
if {$pins == 0} {
  finish "miss no input pin on the macros of $input"
}

# judge each start point
set registers 0
set offending 0
dict for {start sinks} $reached {
  lassign $start kind name
  set sinks [lsort -unique $sinks]
  set count [llength $sinks]
  set where "reaches $count macro [expr {$count == 1 ? "pin" : "pins"}], first [lindex $sinks 0]"
  switch $kind {
    register {
      incr registers
      set master [[$name getMaster] getName]
      foreach {async inactive} $async_pins($master) {
        set async_iterm [$name findITerm $async]
        set net [expr {$async_iterm eq "NULL" ? "NULL" : [$async_iterm getNet]}]
        if {[held_level $net] ne $inactive} {
          set source [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
          lappend lines "register [$name getName] ($master): $async on $source, $where"
          incr offending
        }
      }
    }
    port {
      if {![dict exists $held_ports $name]} {
        lappend lines "port $name, not held by case analysis, $where"
        incr offending
      }
    }
    default {
      lappend lines "undriven $name, $where"
      incr offending
    }
  }
}

set lines [linsert [lsort $lines] 0 "[file tail $input]: $macros macros, $pins input pins, $registers registers at the start of their cones"]
if {$offending} {
  finish "miss $offending asynchronous set, reset or free inputs reach macro pins"
}
finish pass
