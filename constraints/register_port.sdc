set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set_input_delay {*}$hclk_outside -max 9.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$hclk_outside -max 10.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# hresetn is asserted asynchronously and released through the fabric reset
# synchronizer, so its paths are bounded but get no hold check
set_input_delay {*}$hclk_outside 0.0 [get_ports hresetn]
set_max_delay $crossing_max_delay -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
