source $::env(FLOW_DIR)/geometry.tcl

# west column from the top: raw line buffers, then the guide row
# east column from the top: clear delay lines and smoothed rows
# R0 has the pins on the lower edge, MX on the upper one
set columns [list \
  $west_x {lb0 R0 lb1 MX lb2 R0 lb3 MX cr2 R0} \
  $east_x {cd0 R0 cd1 MX cr0 R0 cr1 MX cd2 R0}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
  if {![regexp {u_sram_(lb|cd|cr)([0-9])[^/]*[./]u_mem$} [$inst getName] -> kind index]} {
    error "SRAM instance [$inst getName] has no place in the floorplan"
  }
  dict set srams $kind$index $inst
}
if {[dict size $srams] != 10} {
  error "found [dict size $srams] SRAMs, the floorplan has places for 10"
}

foreach {x column} $columns {
  set strip 0
  foreach {name orientation} $column {
    set inst [dict get $srams $name]
    set y [lindex $strip_y $strip]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "%-28s %-3s %9.2f %9.2f" [$inst getName] $orientation $x $y]
    incr strip
  }
}

# Each SRAM read word goes straight into a capture register, and the read
# path leaves little time for wire, so those registers are fenced into a
# strip along the SRAM's pin edge. The registers that drive the SRAM's
# address, data and enables join them: placed near their sources, some stood
# a column of SRAMs away, and their wires of 1,000 um over the SRAMs broke
# the cells' capacitance limit where no buffer can stand. Six rows hold both.
set strip_depth [expr {6 * $row_height}]
set gap 2.0
dict for {name inst} $srams {
  set box [$inst getBBox]
  set llx [expr {[$box xMin] / double($dbu)}]
  set urx [expr {[$box xMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set top [expr {$core_lly + floor(([$box yMin] / double($dbu) - $gap - $core_lly) / $row_height) * $row_height}]
    set bottom [expr {$top - $strip_depth}]
  } else {
    set bottom [expr {$core_lly + ceil(([$box yMax] / double($dbu) + $gap - $core_lly) / $row_height) * $row_height}]
    set top [expr {$bottom + $strip_depth}]
  }
  set capture {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst && [$load isInputSignal]} { lappend loads [$load getInst] }
    }
    if {![llength $loads]} continue
    if {[llength $loads] != 1 || ![[[lindex $loads 0] getMaster] isSequential]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] does not go straight into one register"
    }
    lappend capture {*}$loads
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set flop [$driver getInst]
    if {[[$flop getMaster] isSequential] && ![[$flop getMaster] isBlock] && $flop ni $capture} {
      lappend capture $flop
    }
  }
  puts "[$inst getName]: [llength $capture] registers in its strip"
  set region [odb::dbRegion_create $block capture_$name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region capture_$name]
  foreach flop $capture { $group addInst $flop }
}

foreach top $channel_top bottom $channel_bottom {
  puts [format "channel %.2f um between y %.2f and %.2f" [expr {$top - $bottom}] $bottom $top]
}
puts [format "central area %.2f um wide" [expr {$central_urx - $central_llx}]]

# keep the placer out of the last 40 um of each channel at the central
# area, where its horizontal wires turn into the logic
set mouth 40.0
foreach top $channel_top bottom $channel_bottom {
  create_blockage -region [list [expr {$central_llx - $mouth}] $bottom $central_llx $top] -max_density 30
  create_blockage -region [list $central_urx $bottom [expr {$central_urx + $mouth}] $top] -max_density 30
}
