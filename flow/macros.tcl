source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc find_macro {pattern} {
  global sram_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern: [llength $found] instances found, one expected"
  }
  return [lindex $found 0]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

proc snap {value pitch origin} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}

set matrix0 [find_macro *matrix_ram0/*]
set matrix1 [find_macro *matrix_ram1/*]
set matrix2 [find_macro *matrix_ram2/*]
set matrix3 [find_macro *matrix_ram3/*]
set taps [find_macro *tap_ram/*]
set delay [find_macro *delay_ram/*]
set matrix_width [expr {[[$matrix0 getMaster] getWidth] / double($dbu)}]
set matrix_height [expr {[[$matrix0 getMaster] getHeight] / double($dbu)}]
set delay_width [expr {[[$delay getMaster] getWidth] / double($dbu)}]

# matrix pairs, pins facing across the channel
# the pins lie on the bottom edge in R0, so the upper macro stays R0 and the lower one is mirrored
set upper_y [expr {$core_top - $matrix_height}]
set lower_y [snap [expr {$upper_y - $matrix_channel - $matrix_height}] $row_height $core_bottom]
set east_x [snap [expr {$core_right - $matrix_width}] $site_width $core_left]
place $matrix0 $core_left $upper_y R0
place $matrix2 $core_left $lower_y MX
place $matrix1 $east_x $upper_y R0
place $matrix3 $east_x $lower_y MX

# south edge, pins facing north
set middle [expr {($core_left + $core_right) / 2}]
place $delay [snap [expr {$middle - $south_gap / 2 - $delay_width}] $site_width $core_left] $core_bottom MX
place $taps [snap [expr {$middle + $south_gap / 2}] $site_width $core_left] $core_bottom MX

foreach inst [list $matrix0 $matrix1 $matrix2 $matrix3 $taps $delay] {
  $inst setPlacementStatus FIRM
}

# halos
# rows are cut around each macro and a hard blockage covers the halo, so no cell lands next to the pins
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [list $matrix0 $matrix1 $matrix2 $matrix3 $taps $delay] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

write_db $::env(FLOW_OUTPUT)
