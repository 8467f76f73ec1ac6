source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]

# ties and synthesis buffers
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
remove_buffers

# area after scan replacement
# every plain flop will become its scan twin (sg13g2_dfrbpq_1 -> sg13g2_sdfrbpq_1), so count the twin's area
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^sg13g2_(df\w+)$} $name -> flop]} {
    set master [$db findMaster sg13g2_s$flop]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die from the target utilization, 3:2
# with margins x and y, solve (1.5 h - 2 x)(h - 2 y) = core area for the die height h
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set x $core_margin_x
set y $core_margin_y
set b [expr {3 * $y + 2 * $x}]
set height [expr {($b + sqrt($b * $b - 6 * (4 * $x * $y - $core_target))) / 3}]
set rows [expr {int(ceil(($height - 2 * $y) / $row_height))}]
set height [expr {2 * $y + $rows * $row_height}]
set width [expr {$aspect_ratio * $height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" $cell_area $macro_area $width $height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $x $y [expr {$width - $x}] [expr {$height - $y}]]

# tracks on the cell grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

write_db $::env(FLOW_OUTPUT)
