set platform_dir $::env(PLATFORM_DIR)
set sram $::env(SRAM_NAME)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram.lef
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform_dir/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform_dir/lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)

set fanout_limit 8
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc is_filler {inst} {
  string match sg13g2_fill_* [[$inst getMaster] getName]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr count }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  return $count
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# source of a net
proc source_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { return [centre [[$driver getInst] getBBox]] }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [centre [$bterm getBBox]] }
  }
  error "net [$net getName] has no driver"
}

# a net and its buffered copies
proc repeated_nets {net} {
  set result {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    set output_port 0
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { set output_port 1 }
    }
    if {!$output_port} { lappend result $current }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend todo $out }
      }
    }
  }
  return $result
}

# nearest copy with room for a load
proc nearest_copy {net point} {
  global fanout_limit
  set best $net
  set best_distance -1
  foreach candidate [repeated_nets $net] {
    if {[load_count $candidate] >= $fanout_limit} continue
    set gap [distance [source_point $candidate] $point]
    if {$best_distance < 0 || $gap < $best_distance} {
      set best $candidate
      set best_distance $gap
    }
  }
  return $best
}

# clock port of a flop
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# tree nets below a clock root, with inversions, depth and sinks
proc clock_nets {root} {
  set nets {}
  set todo [list [list $root 0 0]]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item net inversions depth
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend todo [list [[$inst findITerm X] getNet] $inversions [expr {$depth + 1}]]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend todo [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}] [expr {$depth + 1}]]
      } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK" && ![string match *lgcp* $master]} {
        incr sinks
      }
    }
    lappend nets [list $net $inversions $depth $sinks]
  }
  return $nets
}

# nearest pin of a net
proc net_gap {net point} {
  set best -1
  foreach iterm [$net getITerms] {
    set gap [distance [centre [[$iterm getInst] getBBox]] $point]
    if {$best < 0 || $gap < $best} { set best $gap }
  }
  return $best
}

# routed base
set before_inst [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  dict set before_inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_net [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_net [$net getName] [net_pins $net]
}
set places [open $::env(ECO_PLACES) w]
dict for {name value} $before_inst { puts $places [list $name {*}$value] }
close $places

remove_fillers
global_route -start_incremental

# new nets, cells and registers
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
  odb::dbNet_create $block $name
}
proc patch_net {reference} {
  lassign $reference kind name
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "patch names net $name ($kind), which the design lacks" }
  return $net
}
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $connections { [$inst findITerm $pin] connect [patch_net $reference] }
  lappend new_insts $inst
}
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master domain connections
  if {![dict exists $scan_twin $master]} { error "$name: $master has no scan twin" }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach {pin reference} $connections {
    if {$reference eq "tie_high"} {
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_tie_net"]
      [$tie findITerm L_HI] connect $tie_net
      [$inst findITerm $pin] connect $tie_net
      lappend new_insts $tie
    } else {
      [$inst findITerm $pin] connect [patch_net $reference]
    }
  }
  lappend new_insts $inst
  lappend new_flops [list $inst $domain]
}

# changed endpoints
set left_nets {}
foreach item $eco_reconnect {
  lassign $item inst_name pin reference
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "patch names instance $inst_name, which the design lacks" }
  set iterm [$inst findITerm $pin]
  lappend left_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [patch_net $reference]
}

# dead cones, repair buffers included
set removed 0
while {[llength $left_nets]} {
  set left_nets [lassign $left_nets net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [load_count $net] > 0 || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [[$iterm getMTerm] getIoType] eq "INPUT" && [$input getSigType] ni {POWER GROUND}} {
        lappend left_nets [$input getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "cells removed: $removed"

# First places at the mean of the connections. An old net counts by its
# source, so that a long reset or data net does not pull cells across the die.
set place [dict create]
set anchors [dict create]
foreach inst $new_insts {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $before_net [$net getName]]} {
      lappend fixed [source_point $net]
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $before_inst [$other_inst getName]]} {
        lappend fixed [centre [$other_inst getBBox]]
      } else {
        lappend moving [$other_inst getName]
      }
    }
  }
  dict set anchors [$inst getName] [list $fixed $moving]
  if {[llength $fixed]} {
    set x 0
    set y 0
    foreach point $fixed {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set place [$inst getName] [list [expr {$x / [llength $fixed]}] [expr {$y / [llength $fixed]}]]
  }
}
set core [$block getCoreArea]
set middle [centre $core]
foreach inst $new_insts {
  if {![dict exists $place [$inst getName]]} { dict set place [$inst getName] $middle }
}
for {set round 0} {$round < 20} {incr round} {
  set next [dict create]
  dict for {name pair} $anchors {
    lassign $pair fixed moving
    set points $fixed
    foreach other $moving { lappend points [dict get $place $other] }
    if {![llength $points]} {
      dict set next $name [dict get $place $name]
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set place $next
}
foreach inst $new_insts {
  lassign [dict get $place [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Loads on old nets go to the nearest buffered copy of the signal that is
# under the fanout limit, since most such nets are full.
set moved_loads 0
foreach inst $new_insts {
  set point [centre [$inst getBBox]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT" || ![dict exists $before_net [$net getName]]} continue
    $iterm disconnect
    set copy [nearest_copy $net $point]
    $iterm connect $copy
    if {$copy ne $net} { incr moved_loads }
  }
}
puts "loads on a repeated copy of their signal: $moved_loads"

# Clock from the nearest leaf with room, without a new clock buffer. The
# hclk leaves have five free places, so the other hclk registers hang on the
# nearest net of the same polarity one level up.
set trees [dict create]
foreach pair $new_flops {
  lassign $pair inst domain
  if {![dict exists $trees $domain]} {
    set port [$block findBTerm $domain]
    if {$port ne "NULL"} {
      set root [$port getNet]
    } else {
      set gate [$block findInst $domain]
      if {$gate eq "NULL"} { error "clock $domain is neither a port nor a clock gate" }
      set root [[$gate findITerm GCLK] getNet]
    }
    set nets [clock_nets $root]
    set parities [lsort -unique [lmap item $nets { if {[lindex $item 3]} { expr {[lindex $item 1] % 2} } else continue }]]
    if {[llength $parities] != 1} { error "clock $domain has sinks at both polarities" }
    set levels [dict create]
    foreach item $nets {
      lassign $item net inversions depth sinks
      if {$inversions % 2 != $parities} continue
      dict lappend levels [expr {$sinks ? 1000 : $depth}] $net
    }
    dict set trees $domain [lmap depth [lsort -integer -decreasing [dict keys $levels]] { dict get $levels $depth }]
  }
  set point [centre [$inst getBBox]]
  set best ""
  set height 0
  foreach level [dict get $trees $domain] {
    foreach net $level {
      if {[load_count $net] >= $fanout_limit} continue
      set gap [net_gap $net $point]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    if {$best ne ""} break
    incr height
  }
  if {$best eq ""} { error "no net of the $domain tree has room for [$inst getName]" }
  [$inst findITerm CLK] connect $best
  puts [format "clock: %s on %s (%s), %.1f um from its nearest pin" [$inst getName] [$best getName] \
    [expr {$height ? "$height levels of its polarity above the leaves" : "leaf"}] [expr {$best_gap / double($dbu)}]]
}

# scan insertion where the chain grows least
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} { return $inst }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] && ![string match sg13g2_dlygate* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
proc synchronizer_stage {inst} {
  expr {[string match *meta_q* [$inst getName]] || [string match *sync_q* [$inst getName]]}
}
set chain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![dict exists $before_inst [$inst getName]]} continue
  dict lappend chain_flops [clock_port [[$inst findITerm CLK] getNet]] $inst
}
foreach pair $new_flops {
  lassign $pair inst domain
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  set point [centre [$inst getBBox]]
  set best ""
  foreach next [dict get $chain_flops $clock] {
    set next_point [centre [$next getBBox]]
    if {$best ne "" && [distance $next_point $point] >= $best_cost} continue
    set previous [scan_source [[$next findITerm SCD] getNet]]
    if {$previous eq "" || [synchronizer_stage $previous] || [synchronizer_stage $next]} continue
    set enable ""
    foreach neighbour [list $next $previous] {
      set net [[$neighbour findITerm SCE] getNet]
      if {[load_count $net] < $fanout_limit} {
        set enable $net
        break
      }
    }
    if {$enable eq ""} continue
    set previous_point [centre [$previous getBBox]]
    set cost [expr {[distance $previous_point $point] + [distance $point $next_point] - [distance $previous_point $next_point]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $next
      set best_cost $cost
      set best_enable $enable
      set best_previous $previous
    }
  }
  if {$best eq ""} { error "no place in a $clock chain for [$inst getName]" }
  set scan_in [$best findITerm SCD]
  set feed [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SCD] connect $feed
  $scan_in connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect $best_enable
  puts [format "scan: %s between %s and %s, %.1f um more chain" [$inst getName] [$best_previous getName] \
    [$best getName] [expr {$best_cost / double($dbu)}]]
}

# only new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before_inst [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set farthest 0
foreach inst $new_insts {
  set gap [distance [centre [$inst getBBox]] [dict get $place [$inst getName]]]
  if {$gap > $farthest} { set farthest $gap }
}
puts [format "new cells: %d, farthest from its first place %.1f um" [llength $new_insts] [expr {$farthest / double($dbu)}]]

# changed and moved nets lose their wires
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {[lrange [dict get $before_inst $inst_name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
}
puts "nets routed again: $touched"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_patch_antennas.log]
puts "antenna violations: $antennas"
write_db $::env(ECO_DB)
