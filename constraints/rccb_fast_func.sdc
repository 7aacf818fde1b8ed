# faster speed grade rccb_fast: pixel clock at 135 MHz, crossings bounded to 7.0 ns
set pix_clk_period 7.407
set hclk_period 20.0
# bound on crossings and asynchronous inputs, below one pixel clock period
set crossing_max_delay 7.0
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.sdc

# scan and test logic is held off in function mode
set_case_analysis 0 [get_ports scan_en]
# test_mode also selects the synchronized resets
set_case_analysis 0 [get_ports test_mode]

source $constraints_dir/boundary.sdc
source $constraints_dir/pixel_port.sdc
source $constraints_dir/register_port.sdc
source $constraints_dir/test_port.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/smooth_loop.sdc
