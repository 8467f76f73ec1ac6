# limits of the specification, as shares of full-load standard-cell power
set limits {partial 45.0 idle 15.0}

# targets of release 1.2, which keep margin under those limits without raising full load above
# release 1.1's 50.256 mW
set targets {partial 42.0 idle 12.0}
set full_target_mw 50.256

lassign $argv result_file full_file partial_file idle_file

proc read_report {file} {
  set figures {}
  set notes {}
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(standard_cell_w|macro_w|nets_unannotated) (\S+)$} $line -> key value]} {
      dict set figures $key $value
    } elseif {[regexp {^(window|database|activity|nets annotated|pins annotated|pins at|pins differing)} $line]} {
      lappend notes $line
    }
  }
  close $channel
  foreach key {standard_cell_w macro_w nets_unannotated} {
    if {![dict exists $figures $key]} {
      error "no $key in $file"
    }
  }
  dict set figures notes $notes
  return $figures
}

set runs [dict create workload [read_report $full_file] partial [read_report $partial_file] idle [read_report $idle_file]]
set full [dict get $runs workload standard_cell_w]

set result [open $result_file w]
puts $result "Standard-cell power at the typical corner (1.20 V, 25 C), from the gate-level testbench activity"
puts $result ""
puts $result [format "%-9s %12s %10s %10s %8s %8s" run "cells (mW)" "macros (mW)" "of full" limit target]
set misses {}
dict for {run figures} $runs {
  set power [dict get $figures standard_cell_w]
  set share [expr {100.0 * $power / $full}]
  set limit [expr {[dict exists $limits $run] ? [dict get $limits $run] : ""}]
  set target [expr {[dict exists $targets $run] ? [dict get $targets $run] : ""}]
  if {$run eq "workload"} {
    set target_text "$full_target_mw mW"
  } else {
    set target_text [expr {$target eq "" ? "" : "$target%"}]
  }
  puts $result [format "%-9s %12.3f %10.3f %9.1f%% %8s %8s" $run [expr {1000.0 * $power}] \
    [expr {1000.0 * [dict get $figures macro_w]}] $share [expr {$limit eq "" ? "" : "$limit%"}] $target_text]
  if {$limit ne "" && $share > $limit} {
    lappend misses [format "%s %.1f%% > %.0f%%" $run $share $limit]
  }
  if {$target ne "" && $share > $target} {
    lappend misses [format "%s %.1f%% > target %.0f%%" $run $share $target]
  }
}
if {1000.0 * $full > $full_target_mw} {
  lappend misses [format "workload %.3f mW > target %.3f mW" [expr {1000.0 * $full}] $full_target_mw]
}
puts $result ""
dict for {run figures} $runs {
  puts $result "$run:"
  foreach note [dict get $figures notes] {
    puts $result "  $note"
  }
}
puts $result ""
puts $result "Macros are reported apart and left out of the shares. Every net takes its activity from a"
puts $result "gate-level run of the routed netlist. OpenSTA keeps the clock's own activity on the ungated"
puts $result "clock nets, which equals the simulated one, and no activity on the SRAM output nets, whose"
puts $result "switching and capture-register power is therefore missing from the figures."
set unannotated 0
dict for {run figures} $runs {
  incr unannotated [dict get $figures nets_unannotated]
}
if {$unannotated > 0} {
  lappend misses "$unannotated nets without simulated activity"
}

if {[llength $misses] > 0} {
  puts $result "power: miss [join $misses {, }]"
  close $result
  exit 1
}
puts $result "power: pass"
close $result
