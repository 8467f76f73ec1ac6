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

# the reports read the eco stage's extraction of this database, scaled by corner as sign-off
# scales it, and each mode's constraints come before the parasitics, since a set_load read
# later is timed wrongly on the port nets
set eco [file rootname $::env(FLOW_INPUT)]
proc annotate {mode} {
  upvar #0 sdc sdc corners corners eco eco
  read_sdc $sdc($mode)
  foreach corner $corners {
    read_spef -corner $corner ${eco}_$corner.spef
  }
}

set stage [file tail $final]
set reports [file join [file dirname $::env(FLOW_OUTPUT)] reports]
annotate func
report_stage $reports/${stage}_func.txt "mode func, $stage.odb, propagated clocks, eco extraction scaled by corner"
annotate shift
write_sdc ${final}_shift.sdc
report_stage $reports/${stage}_shift.txt "mode shift, $stage.odb, propagated clocks, eco extraction scaled by corner"
