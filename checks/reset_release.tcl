set input $::env(RELEASE_INPUT)
if {[file extension $input] ne ".v"} {
  set ::clock_tree_built 1
}
set ::env(FLOW_INPUT) $input
source flow/load.tcl

# parasitics, extracted where the routed database has them
set parasitics "estimated, none read"
if {[info exists ::env(RELEASE_SPEF)] && $::env(RELEASE_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list %c $corner] $::env(RELEASE_SPEF)]
  }
  set parasitics "extracted, [file tail [string map [list %c slow] $::env(RELEASE_SPEF)]] and its fast twin"
}

set report [open $::env(RELEASE_OUTPUT) w]
puts $report "reset release, [file tail $input], mode func, $parasitics"

# Every register that a reset port clears without passing a synchronizer must see the release
# in step with its clock, so both the recovery and the removal check of its reset pin must be
# timed from the port with no exception. The synchronizers' own stages are exempt.
set synchronizer_cells {}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ sg13g2_*df*"] {
  if {[regexp {^u_(core|bus)_reset[./]stage[12]\M} [get_full_name $cell]]} {
    lappend synchronizer_cells [get_full_name $cell]
  }
}
if {[llength $synchronizer_cells] != 4} {
  puts $report "found [llength $synchronizer_cells] synchronizer stages, not 4: $synchronizer_cells"
  puts $report "reset_release: miss synchronizer stages not found"
  close $report
  exit 1
}

set misses 0
set timed 0
foreach port {core_rst_n hresetn} {
  set ends [get_fanout -from [get_ports $port] -flat -endpoints_only -trace_arcs enabled]
  set reset_pins {}
  foreach pin $ends {
    set name [get_full_name $pin]
    if {[regexp {/(RESET_B|SET_B)$} $name]} {
      lappend reset_pins $pin
    }
  }
  if {[llength $reset_pins] == 0} {
    puts $report "$port: reaches no reset pin"
    incr misses
    continue
  }
  foreach pin $reset_pins {
    set name [get_full_name $pin]
    set cell [file dirname $name]
    if {$cell in $synchronizer_cells} {
      puts $report [format "%-10s %-40s synchronizer stage, not timed" $port $name]
      continue
    }
    foreach {delay role} {max recovery min removal} {
      set line [format "%-10s %-40s %-8s" $port $name $role]
      foreach corner $corners {
        set path_end [lindex [find_timing_paths -from [get_ports $port] -to $pin -path_delay $delay \
          -corner $corner -group_path_count 1 -unique_paths_to_endpoint] 0]
        if {$path_end eq ""} {
          append line " $corner: not timed"
          incr misses
        } elseif {[$path_end is_path_delay]} {
          append line " $corner: bound by a path delay, not by the clock"
          incr misses
        } elseif {![$path_end is_check] || [$path_end check_role] ne $role} {
          append line " $corner: ends in [$path_end check_role], not $role"
          incr misses
        } else {
          set slack [expr {[$path_end slack] * 1e9}]
          append line [format " %s: slack %.3f ns" $corner $slack]
          if {$slack < 0} {
            incr misses
          }
          incr timed
        }
      }
      puts $report $line
    }
  }
}

if {$misses > 0} {
  puts $report "reset_release: miss $misses reset releases untimed or late, $timed timed"
  close $report
  exit 1
}
puts $report "$timed recovery and removal checks timed and met"
puts $report "reset_release: pass"
close $report
