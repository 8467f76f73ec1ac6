set design slc
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# views
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set liberty(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend macro_lefs $sram_dir/lef/$master.lef
  lappend liberty(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend liberty(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set corners {slow fast}
set sdc(func) constraints/slc_func.sdc
set sdc(shift) constraints/slc_shift.sdc

# cells
# the clock gates are instantiated in the RTL, and keeping both gate cells unusable stops the
# resizer from swapping or adding any
set clock_gate_master sg13g2_slgcp_1
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# floorplan
# the outline was sized at RTL freeze for 52% utilization at 3:2, and stays fixed
set die_width 2154.60
set die_height 1436.40
set utilization 0.52
# margins on the site and row grid
set core_margin_x 10.08
set core_margin_y 11.34
set site CoreSite
set row_height 3.78
set site_width 0.48

# macros
set macro_halo 20.0
set matrix_channel 100.0
set south_gap 120.0

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# routing
# the adjustments only serve the congestion estimate after placement
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set routing_adjustment {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.2 TopMetal1 0.2}

# parasitics
# fitted to the sign-off extraction of the routed r08 database, in kohm and pF per um at typical;
# the kit's figures put 1.4 to 5.6 times that resistance on Metal2 to Metal5, half the capacitance
# on Metal5 and a tenth of the via resistance, which hid most of sign-off's slew and capacitance
# misses from repair
set layer_rc {
  Metal2 {0.452e-3 0.145e-3}
  Metal3 {0.447e-3 0.162e-3}
  Metal4 {0.431e-3 0.129e-3}
  Metal5 {0.442e-3 0.170e-3}
  TopMetal1 {0.018e-3 0.212e-3}
}
set via_resistance {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3 TopVia2 2.2e-3}
# per um of steiner length, via stacks included
set signal_wire_rc {0.88e-3 0.161e-3}
set clock_wire_rc {0.88e-3 0.143e-3}
# sign-off scales capacitance by corner
set capacitance_scale {slow 1.12 fast 0.88}

# power grid
set rail_width 0.44
set top_straps {-width 2.2 -pitch 75.6 -offset 13.6}
set sram_straps {-width 2.0 -pitch 20.0 -offset 5.0}

# placement
set place_density 0.60
# the library's slew limit of 2.5 ns lets one small driver carry a broadcast (write data, scan out)
# across half the die, and the slow edge then passes through the memory's input gates to pins
# limited to 0.595 ns; the wire length cap and the margins cover routes around the macros, which
# the steiner estimate does not see
set repair_design_options {-max_wire_length 800 -slew_margin 15 -cap_margin 15}
