# settings and status cross between the clocks through level handshakes and
# held transfer registers, so every path between them is bounded below one
# pixel clock period ($crossing_max_delay ns, set by the mode's SDC) and has
# no hold check
set_max_delay $crossing_max_delay -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks hclk]

# the same handshake in the other direction
set_max_delay $crossing_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pix_clk]
