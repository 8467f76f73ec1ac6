source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]

# ties and synthesis buffers
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
remove_buffers

# Most ties hold the reset pin of a scan flop that has no reset, one tie each. Up to six pins
# in name order, mostly bits of one register, share a tie instead, which saves about 1.1% of
# the core. A net with a port keeps its own tie, since scan stitching takes it away.
set tie_share 6
foreach {tie_name tie_pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set tie_master [[ord::get_db] findMaster $tie_name]
  set tie_loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tie_master} {
      continue
    }
    set net [[$inst findITerm $tie_pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend tie_loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm $inst $net]
      }
    }
  }
  set tie_kept 0
  set tie_removed 0
  set shared_net NULL
  set count 0
  foreach load [lsort -index 0 $tie_loads] {
    lassign $load name iterm inst net
    if {$count % $tie_share == 0} {
      set shared_net $net
      incr tie_kept
    } elseif {$net ne $shared_net} {
      $iterm disconnect
      $iterm connect $shared_net
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr tie_removed
      }
    }
    incr count
  }
  puts "floorplan: $tie_name drives [llength $tie_loads] pins from $tie_kept cells, $tie_removed removed"
}

# outline fixed at RTL freeze
set x $core_margin_x
set y $core_margin_y
puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x $y [expr {$die_width - $x}] [expr {$die_height - $y}]]

# tracks on the cell grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

write_db $::env(FLOW_OUTPUT)
