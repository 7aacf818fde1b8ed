set pix_clk_period 40.0
set hclk_period 40.0
# bound on crossings and asynchronous inputs
set crossing_max_delay 8.0
set constraints_dir [file dirname [file dirname [file normalize [info script]]]]

source $constraints_dir/clocks.sdc

# Scan shift for the timing models. scan_en is left free, where the sign-off
# shift mode holds it at 1, so that the models carry its arcs.
# test_mode opens every clock gate and takes the resets past their synchronizers
set_case_analysis 1 [get_ports test_mode]
# resets held inactive by the tester
set_case_analysis 1 [get_ports pix_rst_n]
set_case_analysis 1 [get_ports hresetn]

source $constraints_dir/boundary.sdc
source $constraints_dir/shift_ports.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/smooth_loop.sdc
