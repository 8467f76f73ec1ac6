source [file join [file dirname [info script]] load.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# the TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the chip
# the rails run east-west like Metal5, so they are stacked straight up to TopMetal1, and
# Metal5 straps over the rows only blocked those stacks
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 {*}$top_straps
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram grid
# Metal5 straps cross the upright Metal4 supply pins of each macro at a 20 um pitch, which
# reaches the short VDD! segments in the lower third as well as VDDARRAY! above them
define_pdn_grid -macro -name sram -cells $sram_masters
add_pdn_stripe -grid sram -layer Metal5 {*}$sram_straps
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $::env(FLOW_OUTPUT)
