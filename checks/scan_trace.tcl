source [file join [file dirname [info script]] .. flow settings.tcl]

# netlist
set netlist $::env(SCAN_NETLIST)
if {[file extension $netlist] eq ".odb"} {
  read_db $netlist
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $design
}
set block [ord::get_db_block]

# synchronizer first stages, named after the instances that the synthesized netlist keeps as modules
set first_stages {}
set synth [open $::env(SCAN_SYNTH) r]
while {[gets $synth line] >= 0} {
  if {[regexp {^module \\slc_(reset_)?sync\$slc\.(\S+) } $line -> kind path]} {
    lappend first_stages "$path.stage1"
  }
}
close $synth
if {[llength $first_stages] == 0} {
  puts "scan_trace: no slc_sync or slc_reset_sync module in $::env(SCAN_SYNTH)"
  exit 1
}

proc plain_name {name} {
  string map {\\ "" / .} $name
}

# names are compared exactly, since a path from the netlist may hold brackets
proc is_first_stage {inst} {
  set name [plain_name [$inst getName]]
  foreach stage $::first_stages {
    foreach prefix [list "$stage\[" "$stage\$"] {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        return 1
      }
    }
  }
  return 0
}

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

# single-input cells that a scan path may pass through
proc pass_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} $master]} {
    return [list [$inst findITerm X] 0]
  }
  if {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
    return [list [$inst findITerm Y] 1]
  }
  return {}
}

# scan data loads of a net: SCD pins and ports, through buffers and inverters, with their inversion
proc scan_loads {net inversion} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $inversion]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads [list flop $inst $inversion]
      }
      continue
    }
    set pass [pass_output $inst]
    if {$pass ne ""} {
      lassign $pass output invert
      set next [$output getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[scan_loads $next [expr {$inversion ^ $invert}]]
      }
    }
  }
  return $loads
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "none"
    }
    set net [$input getNet]
  }
  return "none"
}

# chains
set report [open [file join $::env(SCAN_OUTPUT) scan_chains.txt] w]
set header [open [file join $::env(SCAN_OUTPUT) scan_chains.svh] w]
set faults {}
set on_chains 0
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_(dfrbp|dfrbpq|dllr|dllrq|dlhq|dlhr|dlhrq)_} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}

puts $report [format "%-6s %7s %9s %-9s %s" chain length inverted clock "last flop"]
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  if {$net eq "NULL"} {
    lappend faults "chain $chain: scan_in\[$chain\] is not connected"
    puts $header "`define SCAN_LENGTH_$chain 0"
    puts $header "`define SCAN_INVERTED_$chain 0"
    continue
  }
  set inversion 0
  set length 0
  set last ""
  set clocks {}
  set end ""
  while 1 {
    set loads [scan_loads $net $inversion]
    if {[llength $loads] != 1} {
      set where [expr {$last eq "" ? "scan_in\[$chain\]" : [string map {\\ ""} [$last getName]]}]
      set end "[llength $loads] scan loads after $where"
      break
    }
    lassign [lindex $loads 0] kind object inversion
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set end "reaches $object"
      }
      break
    }
    if {[$object getUserFlag1]} {
      set end "loops at [$object getName]"
      break
    }
    $object setUserFlag1
    incr length
    dict incr clocks [clock_root [[$object findITerm CLK] getNet]]
    set last $object
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      set end "Q of [$object getName] is open"
      break
    }
  }
  incr on_chains $length

  set expected [expr {$chain == 7 ? "hclk" : "core_clk"}]
  set clock [join [dict keys $clocks] +]
  puts $report [format "%-6d %7d %9s %-9s %s" $chain $length [expr {$inversion ? "yes" : "no"}] $clock \
    [expr {$last eq "" ? "-" : [string map {\\ ""} [$last getName]]}]]
  if {$end ne ""} {
    lappend faults "chain $chain: $end"
  }
  if {[dict keys $clocks] ne [list $expected]} {
    lappend faults "chain $chain: flops on $clock, expected $expected only"
  }
  if {$last ne "" && [is_first_stage $last]} {
    lappend faults "chain $chain: ends on the synchronizer first stage [string map {\\ ""} [$last getName]]"
  }
  puts $header "`define SCAN_LENGTH_$chain [expr {$end eq "" ? $length : 0}]"
  puts $header "`define SCAN_INVERTED_$chain $inversion"
}

puts $report "flops on chains: $on_chains of $scan_flops scan flops, $plain_flops flops or latches without scan"
if {$plain_flops > 0} {
  lappend faults "$plain_flops flops or latches have no scan input"
}
if {$on_chains != $scan_flops} {
  lappend faults "[expr {$scan_flops - $on_chains}] scan flops are on no chain"
}
foreach fault $faults {
  puts $report "fault: $fault"
}
close $report
close $header
exit [expr {[llength $faults] > 0}]
