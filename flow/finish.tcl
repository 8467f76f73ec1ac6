source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set ::clock_tree_built 1
read_sdc $sdc(func)

# views, written before extraction, which drops the router's patches
set final [file rootname $::env(FLOW_OUTPUT)]
write_db $::env(FLOW_OUTPUT)
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pg.v
write_sdc $final.sdc

# parasitics for the own checks, typical rules at every corner
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $final.spef

# the reports read the written parasitics back, as the checks after this stage do
read_spef $final.spef

set stage [file tail $final]
set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports]
report_stage $reports/${stage}_func.txt "mode func, $stage.odb, propagated clocks, extracted parasitics"
read_sdc $sdc(shift)
write_sdc ${final}_shift.sdc
report_stage $reports/${stage}_shift.txt "mode shift, $stage.odb, propagated clocks, extracted parasitics"
