source $::env(FLOW_DIR)/cts_repair_fast.tcl

# weak drivers on met paths, which the repair above leaves or sizes down
source $::env(FLOW_DIR)/size_drivers.tcl
check_placement -verbose
