set pix_clk_inputs [get_ports {pix_rst_n in_valid in_sof in_sol in_eol in_pix0[*] in_pix1[*] scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pix_clk_outputs [get_ports {out_valid out_sof out_sol out_eol out_r0[*] out_g0[*] out_b0[*] out_r1[*] out_g1[*] out_b1[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set pix_tester_delay [expr {0.25 * $pix_clk_period}]
set_input_delay {*}$pix_clk_outside -max $pix_tester_delay $pix_clk_inputs
set_input_delay {*}$pix_clk_outside -min 0.0 $pix_clk_inputs
set_output_delay {*}$pix_clk_outside -max $pix_tester_delay $pix_clk_outputs
set_output_delay {*}$pix_clk_outside -min 0.0 $pix_clk_outputs

set hclk_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*] scan_in[8]}]
set hclk_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[8]}]
set hclk_tester_delay [expr {0.25 * $hclk_period}]
set_input_delay {*}$hclk_outside -max $hclk_tester_delay $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set_output_delay {*}$hclk_outside -max $hclk_tester_delay $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs
