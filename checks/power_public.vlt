`verilator_config

// every net of the netlist stays a variable of its own, which power_activity.cpp reads
public_flat_rd -module "slc" -var "*"
