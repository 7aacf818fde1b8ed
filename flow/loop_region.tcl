# The smoothing recursion closes in one cycle, so its registers and the
# multiply-add between them are fenced together. The logic is found as the
# cells that lie both behind a loop register and ahead of one.
set loop_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_smoother[./]u_loop_[rb][./]y_q} [$inst getName]]} { lappend loop_registers $inst }
}
if {![llength $loop_registers]} {
  error "no smoothing loop registers found"
}

set forward {}
set frontier $loop_registers
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [dict exists $forward $cell]} continue
        dict set forward $cell 1
        if {![[$cell getMaster] isSequential] && ![[$cell getMaster] isBlock]} { lappend next $cell }
      }
    }
  }
  set frontier $next
}

set loop_cells $loop_registers
set seen {}
set frontier $loop_registers
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {[dict exists $seen $cell]} continue
      dict set seen $cell 1
      set master [$cell getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      if {[dict exists $forward $cell]} { lappend loop_cells $cell }
      lappend next $cell
    }
  }
  set frontier $next
}

set loop_area 0.0
foreach inst $loop_cells {
  set master [$inst getMaster]
  set loop_area [expr {$loop_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# a square at 70 % density in the middle of the west half of the central area
set side [expr {ceil(sqrt($loop_area / 0.7) / $row_height) * $row_height}]
set centre_x [expr {$central_llx + ($central_urx - $central_llx) / 4.0}]
set centre_y [expr {($core_lly + $core_ury) / 2.0}]
set region_llx [expr {$core_llx + round(($centre_x - $side / 2.0 - $core_llx) / $site_width) * $site_width}]
set region_lly [expr {$core_lly + round(($centre_y - $side / 2.0 - $core_lly) / $row_height) * $row_height}]
set region [odb::dbRegion_create $block smooth_loop]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($region_llx * $dbu)}] [expr {round($region_lly * $dbu)}] \
  [expr {round(($region_llx + $side) * $dbu)}] [expr {round(($region_lly + $side) * $dbu)}]
set group [odb::dbGroup_create $region smooth_loop]
foreach inst $loop_cells { $group addInst $inst }
puts [format "smooth_loop region: %d cells, %.0f um2, %.1f um square at %.1f %.1f" \
  [llength $loop_cells] $loop_area $side $region_llx $region_lly]
