# faster speed grade rccb_fast: pixel clock at 135 MHz, crossings bounded to 7.0 ns
set pix_clk_period 7.407
set hclk_period 20.0
# bound on crossings and asynchronous inputs, below one pixel clock period
set crossing_max_delay 7.0
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks.sdc

# Scan shift paths reach the flops through their scan inputs, so scan_en
# stays free here and those paths receive hold repair during layout.
# test_mode is held at 0 as in function mode: left free, its reset bypass
# would join pix_rst_n and hresetn to every flop and to ahb_hreadyout under
# the 8 ns bound of an asynchronous input, which the shift mode does not ask.
set_case_analysis 0 [get_ports test_mode]

source $constraints_dir/boundary.sdc
source $constraints_dir/pixel_port.sdc
source $constraints_dir/register_port.sdc
source $constraints_dir/test_port.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/smooth_loop.sdc
