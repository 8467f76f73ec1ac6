source [file join [file dirname [info script]] load.tcl]

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# legal placement, so that the supply and early checks see every cell on a row
set_placement_padding -global -left 1 -right 1
detailed_placement
report_design_area

# supplies of the new buffers
global_connect

write_db $::env(FLOW_OUTPUT)
