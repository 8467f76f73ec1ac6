source [file join [file dirname [info script]] load.tcl]

# scan flops
# this must run before the power grid is built, because scan_replace crashes on IHP once it exists
set_dft_config -max_length 740 -clock_mixing no_mix
scan_replace
report_dft_config

write_db $::env(FLOW_OUTPUT)
