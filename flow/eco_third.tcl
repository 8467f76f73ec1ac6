# third round of the eco stage, on the second round's database and its extraction
# In r16 the global-route estimates of the nets that the second and third rounds changed read 58
# to 85 ps better than the extraction that followed, and repair_timing left x1 buffers on long
# wires of the one path that still failed, the operand select of u_rls/u_mac. This round first
# gives every weak buffer on a path within the margin a buf_4, and then repairs to a margin above
# that estimate error.
set repair_design_round 0
set setup_margin 0.15
set weak_driver_load 0.035

# weak drivers, timed on the extraction
# each buf_1 or buf_2 that drives more than weak_driver_load on a path within the margin becomes
# a buf_4; the endpoints are named first, since each report frees the path ends of the search
proc swap_weak_drivers {args} {
  global setup_margin weak_driver_load changes
  trace remove execution estimate_parasitics enter swap_weak_drivers
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                      -group_path_count 100 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
  }
  set weak {}
  foreach endpoint $endpoints {
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -to [get_pins $endpoint] -fields {fanout cap slew} -digits 3
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^\s+\d+\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+[v^]\s+(\S+)/X \((sg13g2_buf_[12])\)} \
             $line -> load name master] && $load > $weak_driver_load} {
        dict set weak $name "$master $load"
      }
    }
  }
  dict for {name reading} $weak {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "eco: weak driver $name not found"
    }
    replace_cell $cell sg13g2_buf_4
    lappend changes "weak driver $name ([lindex $reading 0], [lindex $reading 1] pF) made sg13g2_buf_4"
  }
  puts "eco: [dict size $weak] weak drivers made sg13g2_buf_4"
}

# eco.tcl estimates the nets once, right after it has taken the cells and pins that it compares
# after the repair, with the extraction still loaded, so the swap runs just before that call and
# its cells are legalized and rerouted with the repair's
trace add execution estimate_parasitics enter swap_weak_drivers

source [file join [file dirname [info script]] eco.tcl]
