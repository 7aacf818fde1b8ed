set pixel_inputs [get_ports {in_valid in_sof in_sol in_eol in_pix0[*] in_pix1[*]}]
set_input_delay {*}$pix_clk_outside -max 3.5 $pixel_inputs
set_input_delay {*}$pix_clk_outside -min 0.0 $pixel_inputs

set pixel_outputs [get_ports {out_valid out_sof out_sol out_eol out_r0[*] out_g0[*] out_b0[*] out_r1[*] out_g1[*] out_b1[*]}]
set_output_delay {*}$pix_clk_outside -max 3.9 $pixel_outputs
set_output_delay {*}$pix_clk_outside -min 0.0 $pixel_outputs

# pix_rst_n is asserted asynchronously and released through the pixel reset
# synchronizer, so its paths are bounded but get no hold check
set_input_delay {*}$pix_clk_outside 0.0 [get_ports pix_rst_n]
set_max_delay $crossing_max_delay -ignore_clock_latency -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]
