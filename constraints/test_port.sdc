set pix_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pix_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set test_controls [get_ports {scan_en test_mode}]
set pix_tester_delay [expr {0.25 * $pix_clk_period}]
set_input_delay {*}$pix_clk_outside -max $pix_tester_delay [concat $pix_scan_inputs $test_controls]
set_input_delay {*}$pix_clk_outside -min 0.0 [concat $pix_scan_inputs $test_controls]
set_output_delay {*}$pix_clk_outside -max $pix_tester_delay $pix_scan_outputs
set_output_delay {*}$pix_clk_outside -min 0.0 $pix_scan_outputs

set hclk_tester_delay [expr {0.25 * $hclk_period}]
set_input_delay {*}$hclk_outside -max $hclk_tester_delay [get_ports {scan_in[8]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$hclk_outside -max $hclk_tester_delay [get_ports {scan_out[8]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[8]}]
