set pix_clk_period 40.0
set hclk_period 40.0
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.sdc

# scan shift: every flop loads its scan input
set_case_analysis 1 [get_ports scan_en]
# test_mode opens every clock gate and takes the resets past their synchronizers
set_case_analysis 1 [get_ports test_mode]

source $constraints_dir/boundary.sdc
source $constraints_dir/shift_ports.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/smooth_loop.sdc
