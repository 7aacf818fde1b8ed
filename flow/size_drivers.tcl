# Setup repair sizes all cells together for slack and area, so on paths that
# meet it takes buffers at the end of long wires down to drive 1. Their
# slews stay under the Liberty limit of 2.5 ns and no later repair looks at
# them again. Here each signal buffer or inverter whose output slew at the
# slow corner exceeds the bound is upsized within its own family.

proc output_slew {pin_name} {
  with_output_to_variable text { report_slews -scenes slow -digits 4 $pin_name }
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "size_drivers: no slew at $pin_name"
  }
  return [expr {max($rise, $fall)}]
}

# Signal buffers and inverters that may change: instance and output pin.
# Clock tree cells, fixed cells and dont_touch cells stay as they are.
proc signal_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] || [$inst isFixed]} continue
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
    set pin_name [$inst getName]/[[$output getMTerm] getName]
    if {[sta::is_clock [get_pins $pin_name]]} continue
    lappend drivers $inst $pin_name
  }
  if {![llength $drivers]} {
    error "size_drivers: no buffer or inverter of the design has a Liberty cell"
  }
  return $drivers
}

# Stronger cells of the same family and function, weakest first. Delay
# cells come in one size each, so they never change.
proc stronger_cells {master} {
  set cell [lindex [get_lib_cells */$master] 0]
  if {![regexp {^(.*_)([0-9]+)$} $master -> family drive]} {
    return {}
  }
  set library [get_name [get_property $cell library]]
  set found {}
  foreach other [get_lib_cells -quiet $library/${family}*] {
    if {![regexp {_([0-9]+)$} [get_name $other] -> size] || $size <= $drive} continue
    if {[get_property $other dont_use] || ![sta::equiv_cells $cell $other]} continue
    lappend found [list $size [get_name $other] [get_property $other area]]
  }
  return [lsort -integer -index 0 $found]
}

proc worst_driver_slew {drivers bound} {
  set worst 0.0
  set above 0
  foreach {inst pin_name} $drivers {
    set slew [output_slew $pin_name]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $bound} { incr above }
  }
  return [list $worst $above]
}

# Smallest stronger cell under the bound. A cell keeps its size where the
# faster cell would take a hold path through it below the hold margin
# (scan inputs from the ports are such paths).
proc size_above {bound hold_margin original_name kept_name} {
  upvar $original_name original $kept_name kept
  set added 0.0
  foreach {inst pin_name} [signal_drivers] {
    if {[output_slew $pin_name] <= $bound} continue
    set master [[$inst getMaster] getName]
    set choices [stronger_cells $master]
    if {![llength $choices]} continue
    set hold [get_property [get_pins $pin_name] slack_min]
    foreach choice $choices {
      lassign $choice size name area
      replace_cell [$inst getName] $name
      if {[output_slew $pin_name] <= $bound} break
    }
    set hold_after [get_property [get_pins $pin_name] slack_min]
    if {$hold_after < $hold_margin && $hold_after < $hold} {
      replace_cell [$inst getName] $master
      dict set kept [$inst getName] $master
      continue
    }
    set added [expr {$added + $area - [get_property [lindex [get_lib_cells */$master] 0] area]}]
    if {![dict exists $original [$inst getName]]} {
      dict set original [$inst getName] $master
    }
  }
  return $added
}

# timing data
if {![llength [get_libs -quiet *]]} {
  error "size_drivers: no Liberty is read"
}
set slow_scene [sta::find_scene slow]
if {$slow_scene eq "NULL"} {
  error "size_drivers: no slow corner is defined"
}
set drivers [signal_drivers]
if {![llength [all_clocks]]} {
  error "size_drivers: no clocks, the constraints are not read"
}
if {[est::wire_signal_capacitance $slow_scene] <= 0} {
  error "size_drivers: no wire capacitance is set for signal nets"
}
# On a routed layout the caller has read the extracted wires, and it
# legalizes the sized cells itself with the others held in place.
set routed [expr {[info exists ::env(DRIVER_SIZING_ROUTED)] && $::env(DRIVER_SIZING_ROUTED) eq "1"}]
if {!$routed} {
  estimate_parasitics -placement
}

# At 0.4 ns the cells' slow tables pass 60 fF per unit of drive. Placement
# estimates read these long nets about a fifth lighter than sign-off, so a
# sized cell can still reach 0.6 ns there.
set slew_bound 0.4
if {[info exists ::env(DRIVER_SLEW_BOUND)]} {
  set slew_bound $::env(DRIVER_SLEW_BOUND)
}
set hold_margin 0.0
if {[info exists ::env(HOLD_SLACK_MARGIN)]} {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
}
lassign [worst_driver_slew $drivers $slew_bound] worst_before above_before

# A second round takes the drivers that the larger input pins or the moves
# of the first round have pushed over.
set original {}
set kept {}
set added_area 0.0
foreach round [expr {$routed ? {1} : {1 2}}] {
  set added_area [expr {$added_area + [size_above $slew_bound $hold_margin original kept]}]
  if {!$routed} {
    detailed_placement
    estimate_parasitics -placement
  }
}
lassign [worst_driver_slew [signal_drivers] $slew_bound] worst_after above_after

set inverters 0
dict for {name master} $original {
  if {[get_property [lindex [get_lib_cells */$master] 0] is_inverter]} { incr inverters }
}
puts [format "drivers sized: %d (%d inverters), cell area %+.1f um2, %d kept for hold" \
  [dict size $original] $inverters $added_area [dict size $kept]]
puts [format "driver slew at the slow corner: worst %.3f -> %.3f ns, above %.2f ns %d -> %d" \
  $worst_before $worst_after $slew_bound $above_before $above_after]
