# settings and status cross between the clocks through level handshakes and
# held transfer registers, so every path between them is bounded to 8 ns and
# has no hold check
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks hclk]

# the same handshake in the other direction
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pix_clk]
