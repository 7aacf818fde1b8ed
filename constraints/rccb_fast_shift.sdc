# faster speed grade rccb_fast: pixel clock at 135 MHz, crossings bounded to 7.0 ns
set pix_clk_period 40.0
set hclk_period 40.0
# bound on crossings and asynchronous inputs, below one pixel clock period
set crossing_max_delay 7.0
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.sdc

# scan shift: every flop loads its scan input
set_case_analysis 1 [get_ports scan_en]
# test_mode opens every clock gate and takes the resets past their synchronizers
set_case_analysis 1 [get_ports test_mode]
# the tester holds both resets inactive while it shifts, so the reset pins
# that test_mode joins to the flops carry no transition in this mode
set_case_analysis 1 [get_ports pix_rst_n]
set_case_analysis 1 [get_ports hresetn]

source $constraints_dir/boundary.sdc
source $constraints_dir/shift_ports.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/smooth_loop.sdc
