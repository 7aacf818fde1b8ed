set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]

set row_site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]

set sram_master [[ord::get_db] findMaster $::env(SRAM_NAME)]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# lower edge of each strip from the top, snapped down to the row grid
set sram_well_gap 1.8
set strip_y {}

if {[info exists ::env(CHANNEL_HEIGHTS)]} {
  # each strip below the one above, by the least height the configuration
  # gives channels 1 and 2, or by the well gap; channel 3 takes the rest
  lassign $::env(CHANNEL_HEIGHTS) channel_1 channel_2
  set y [expr {$core_ury - $sram_height}]
  foreach space [list {} $channel_1 $sram_well_gap $channel_2 $sram_well_gap] {
    if {$space ne ""} {
      set y [expr {[lindex $strip_y end] - $space - $sram_height}]
    }
    lappend strip_y [expr {$core_lly + floor(($y - $core_lly) / $row_height) * $row_height}]
  }
} else {
  # five strips share the core height with three channels of equal width
  set channel [expr {($core_ury - $core_lly - 5 * $sram_height) / 3.0}]
  foreach {strips channels} {1 0 2 1 3 1 4 2 5 2} {
    set y [expr {$core_ury - $strips * $sram_height - $channels * $channel}]
    # A strip stacked on the one above may not rise into it after snapping,
    # and the n-wells of two SRAMs count as different nets to the rule deck,
    # which wants 1.8 um of p-well between them (NW.b1): 1.44 um failed.
    if {[llength $strip_y]} {
      set y [expr {min($y, [lindex $strip_y end] - $sram_height - $sram_well_gap)}]
    }
    lappend strip_y [expr {$core_lly + floor(($y - $core_lly) / $row_height) * $row_height}]
  }
}

# channels 1 and 2 lie below strips 0 and 2, channel 3 below strip 4
set channel_bottom [list \
  [expr {[lindex $strip_y 1] + $sram_height}] \
  [expr {[lindex $strip_y 3] + $sram_height}] \
  $core_lly]
set channel_top [list [lindex $strip_y 0] [lindex $strip_y 2] [lindex $strip_y 4]]

set west_x $core_llx
set east_x [expr {$core_llx + floor(($core_urx - $sram_width - $core_llx) / $site_width) * $site_width}]
set central_llx [expr {$west_x + $sram_width}]
set central_urx $east_x
