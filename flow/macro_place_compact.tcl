source $::env(FLOW_DIR)/macro_place.tcl

# The middle channel of each column carries the most wires (the CR0 and
# CR1 words and the pixel output on the east, the LB2 and LB3 words and the
# pixel input on the west), so the placer keeps logic out of it between the
# two capture strips. Repair buffers may still stand there.
set channel_density 20
foreach x_left [list $west_x $east_x] {
  set x_right [expr {$x_left + $sram_width}]
  set bottom [expr {[lindex $channel_bottom 1] + 2.0 + 6 * $row_height}]
  set top [expr {[lindex $channel_top 1] - 2.0 - 6 * $row_height}]
  create_blockage -region [list $x_left $bottom $x_right $top] -max_density $channel_density
  puts [format "middle channel blockage %.2f %.2f %.2f %.2f at %d %%" $x_left $bottom $x_right $top $channel_density]
}
