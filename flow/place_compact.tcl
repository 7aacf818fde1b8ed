source $::env(FLOW_DIR)/scan_stitch.tcl

# The density limit over the middle channels kept logic out of them in
# global placement. It is taken off before legalization, which would
# otherwise treat it as a full blockage and push the tie cells, scan enable
# buffers and leaf clock buffers of the capture strips into the central
# area, each with a wire back through the channel's mouth.
source $::env(FLOW_DIR)/geometry.tcl
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} continue
  set box [$blockage getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {$bottom > [lindex $channel_bottom 1] && $top < [lindex $channel_top 1]
      && [$box dx] / double($dbu) > $sram_width - 1.0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 2} {
  error "found $removed middle channel blockages, the floorplan has 2"
}
puts "middle channel blockages removed"
