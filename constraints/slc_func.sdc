# core_clk
create_clock -name core_clk -period 7.52 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# hclk
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# functional mode holds both test controls low, so the reset synchronizers and SRAM enables work as in the field
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# receive streams
set_input_delay {*}$core_edge -max 3.0 [get_ports {rx*_tvalid rx*_tdata[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {rx*_tvalid rx*_tdata[*]}]

# replica stream
set_input_delay {*}$core_edge -max 3.8 [get_ports {rep_tvalid rep_tdata[*] rep_tuser[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {rep_tvalid rep_tdata[*] rep_tuser[*]}]

# output streams
set_output_delay {*}$core_edge -max 3.4 [get_ports {out*_tvalid out*_tdata[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {out*_tvalid out*_tdata[*]}]

# ahb-lite
set bus_inputs [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_edge -max 5.5 $bus_inputs
set_input_delay {*}$bus_edge -min 0.0 $bus_inputs
set_output_delay {*}$bus_edge -max 5.0 $bus_outputs
set_output_delay {*}$bus_edge -min 0.0 $bus_outputs

# scan data, 30% of the period
set_input_delay {*}$core_edge -max 2.26 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_edge -max 2.26 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$bus_edge -max 3.0 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_edge -max 3.0 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_edge -min 0.0 [get_ports {scan_out[7]}]

# core reset
# core_rst_n is asserted asynchronously and reaches only its two-stage synchronizer, so the
# port is bounded to one core_clk period and has no hold check
set_max_delay 7.52 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# bus reset
# AHB-Lite releases hresetn in step with hclk. Besides its synchronizer it clears the two
# response registers of the slave, so its release is timed as a bus input, recovery and removal.
set_input_delay {*}$bus_edge -max 5.5 [get_ports hresetn]
set_input_delay {*}$bus_edge -min 0.0 [get_ports hresetn]

# clock domain crossings
# the bus handshake crosses on levels with held address and data, so each crossing is
# bounded to one core_clk period and its hold check is dropped
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
