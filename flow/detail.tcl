source [file join [file dirname [info script]] load.tcl]

# setup repair against the placement estimate
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100

# rebuffer chains
# repair_timing can string dozens of rebuffer cells onto one side path and then fail on it, so
# every rebuffer driven by another rebuffer is removed and the paths are sized again without buffering
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [lindex [split [$inst getName] /] end]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match rebuffer* [lindex [split [[$driver getInst] getName] /] end]]} {
        lappend chained [$inst getName]
      }
    }
  }
}
puts "rebuffers in chains: [llength $chained]"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering
}

# electrical repair after the timing moves
estimate_parasitics -placement
repair_design {*}$repair_design_options

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

# supplies of the new buffers
global_connect

write_db $::env(FLOW_OUTPUT)

# congestion estimate
# the database is already written, so the global route below only reports overflow
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -allow_congestion -congestion_report_file [file rootname $::env(FLOW_OUTPUT)]_congestion.rpt
