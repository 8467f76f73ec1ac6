# core_clk
create_clock -name core_clk -period 20.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# hclk
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# shift holds both test controls high, so the clock gates are open, the resets bypass
# their synchronizers and the SRAMs stay disabled
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set bus_edge [at_mean_arrival hclk]

# core_clk ports, tester timing at 30% of the period
set core_inputs [get_ports {rx*_tvalid rx*_tdata[*] rep_tvalid rep_tdata[*] rep_tuser[*]
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {out*_tvalid out*_tdata[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 6.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 6.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# hclk ports, tester timing at 30% of the period
set bus_inputs [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*] scan_in[7]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[7]}]
set_input_delay {*}$bus_edge -max 6.0 $bus_inputs
set_input_delay {*}$bus_edge -min 0.0 $bus_inputs
set_output_delay {*}$bus_edge -max 6.0 $bus_outputs
set_output_delay {*}$bus_edge -min 0.0 $bus_outputs

# resets
# in scan_mode the reset ports reach the flops directly, and the tester changes them only
# between shifts, so they are bounded to one core_clk period and have no hold check
set_max_delay 7.52 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# clock domain crossings
# no chain changes clock, and the functional crossings capture only in capture cycles, so
# each crossing keeps the one-period bound of functional mode and has no hold check
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
