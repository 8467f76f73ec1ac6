# run from the checkout: CTS_ODB=build/flow/4_1_cts.odb openroad -no_init -exit runs/r15_clock_step.tcl
source flow/settings.tcl
set typical $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
define_corners slow typ
foreach lib $liberty(slow) {
  read_liberty -corner slow $lib
}
read_liberty -corner typ $typical
foreach master $sram_masters {
  read_liberty -corner typ $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(CTS_ODB)
set ::clock_tree_built 1
read_sdc $sdc(func)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# walk the tree from the port, buffers above a gate and below it
set above {}
set below {}
set gates {}
set nets [list [$block findNet core_clk]]
set gated_nets {}
while {[llength $nets] || [llength $gated_nets]} {
  set next {}
  set next_gated {}
  foreach {list kind} [list $nets above $gated_nets below] {
    foreach net $list {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $clock_gate_master && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend gates $inst
          lappend next_gated [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
          set out NULL
          foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} {
              set out [$inst findITerm [$mterm getName]]
            }
          }
          if {$out eq "NULL"} {
            error "no output on [$inst getName]"
          }
          if {$kind eq "above"} {
            lappend above $inst
            lappend next [$out getNet]
          } else {
            lappend below $inst
            lappend next_gated [$out getNet]
          }
        }
      }
    }
  }
  set nets $next
  set gated_nets $next_gated
}

proc total_power {insts} {
  set sum 0.0
  foreach inst $insts {
    set p [sta::find_instance [$inst getName]]
    set sum [expr {$sum + [lindex [sta::instance_power $p [sta::cmd_scene]] 3]}]
  }
  return $sum
}

# stages and power at typical
sta::set_cmd_scene [sta::find_scene typ]
set stages_above 0
set stages_below 0
foreach inst $above {
  if {[string match *_delay_* [$inst getName]]} {
    incr stages_above
  }
}
foreach inst $below {
  if {[string match *_delay_* [$inst getName]]} {
    incr stages_below
  }
}
puts [format "gates %d, buffers above the gates %d (padding stages %d), below %d (padding stages %d)" [llength $gates] [llength $above] $stages_above [llength $below] $stages_below]
puts [format "typical power at clock activity: above %.3f mW, below %.3f mW" [expr {1e3 * [total_power $above]}] [expr {1e3 * [total_power $below]}]]


# enable slack at slow
sta::set_cmd_scene [sta::find_scene slow]
puts "design worst setup slack [worst_slack -max]"
set worst 1e40
set worst_gate none
set low {}
foreach gate $gates {
  set slack [get_property [sta::find_pin [$gate getName]/GATE] slack_max]
  if {$slack < $worst} {
    set worst $slack
    set worst_gate [$gate getName]
  }
  if {$slack < 0.6} {
    lappend low [format "%s %.3f" [$gate getName] $slack]
  }
}
puts [format "gate enable setup slack at slow: worst %.3f ns at %s; %d gates under 0.6 ns" $worst $worst_gate [llength $low]]
foreach line $low {
  puts "  $line"
}
