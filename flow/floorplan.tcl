source $::env(FLOW_DIR)/scan_swap.tcl

# the swap rebuilt the loop registers, which drops their path group
source $::env(PROJECT_DIR)/constraints/smooth_loop.sdc

source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/loop_region.tcl
