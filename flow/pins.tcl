source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
      return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  error "no macro matches $pattern"
}

lassign [macro_box *matrix_ram0/*] - - bus_left -
lassign [macro_box *matrix_ram1/*] bus_right - - -
lassign [macro_box *matrix_ram2/*] - matrix_bottom - -
lassign [macro_box *delay_ram/*] delay_left - - south_top
lassign [macro_box *tap_ram/*] - - tap_right -
set band_bottom [expr {$south_top + $macro_halo}]
set band_top [expr {$matrix_bottom - $macro_halo}]

# north: ahb-lite, hclk and the hclk scan chain, between the matrix pairs
set_io_pin_constraint -region top:[expr {$bus_left + $macro_halo}]-[expr {$bus_right - $macro_halo}] -group -order \
  -pin_names {hclk hresetn hsel hwrite hready htrans[*] hsize[*] haddr[*] hwdata[*] hrdata[*] hreadyout hresp scan_in[7] scan_out[7]}

# west: receive streams in the middle band
set_io_pin_constraint -region left:$band_bottom-$band_top -group -order \
  -pin_names {rx0_tvalid rx0_tdata[*] rx1_tvalid rx1_tdata[*] rx2_tvalid rx2_tdata[*] rx3_tvalid rx3_tdata[*]}

# east: output streams in the middle band
set_io_pin_constraint -region right:$band_bottom-$band_top -group -order \
  -pin_names {out0_tvalid out0_tdata[*] out1_tvalid out1_tdata[*] out2_tvalid out2_tdata[*] out3_tvalid out3_tdata[*]}

# south: core clock and reset at the southwest corner, replica west of the delay line
set_io_pin_constraint -region bottom:20-60 -group -order -pin_names {core_clk core_rst_n}
set_io_pin_constraint -region bottom:80-[expr {$delay_left - $macro_halo}] -group -order \
  -pin_names {rep_tvalid rep_tuser[*] rep_tdata[*]}

# south: core scan chains east of the tap memory
set_io_pin_constraint -region bottom:[expr {$tap_right + $macro_halo}]-[expr {$die_width - 20}] -group -order \
  -pin_names {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2

write_db $::env(FLOW_OUTPUT)
