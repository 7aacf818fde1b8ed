# Metal-only ECO on the routed base: the patch's cells and registers take
# the spares that the assignment chose, only connections change, and only
# the changed nets are routed again. Every instance keeps its master and its
# place; no cell is created, moved, resized or removed.
#
# Inputs (environment): STAGE_DB, the routed base; STAGE_SDC; ECO_PATCH, the
# patch mapped onto the spare masters (eco_nets, eco_cells, eco_flops,
# eco_reconnect); ECO_ASSIGN, the spare of each of its cells and registers
# (eco_assign); ECO_DB, the database written; REPORTS_DIR.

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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(ECO_PATCH)
source $::env(ECO_ASSIGN)
set assignment $eco_assign

set fanout_limit 8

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

proc source_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { return [centre [[$driver getInst] getBBox]] }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [centre [$bterm getBBox]] }
  }
  error "net [$net getName] has no driver"
}

# a net and its buffered copies, for a load that the fanout limit keeps off
# the net itself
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
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match sg13g2_buf_* [[$inst getMaster] getName]]
          && ![string match spare_* [$inst getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend todo $out }
      }
    }
  }
  return $result
}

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

# the tie-low net of the spare group nearest to a point
set tie_lows {}
foreach inst [$block getInsts] {
  if {[string match spare_*_tielo [$inst getName]]} {
    lappend tie_lows [list [centre [$inst getBBox]] [[$inst findITerm L_LO] getNet]]
  }
}
if {![llength $tie_lows]} { error "the base has no spare groups" }
proc nearest_tie_low {point} {
  set best ""
  foreach item $::tie_lows {
    lassign $item place net
    set gap [distance $place $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  return $best
}

# what the layout holds before the change
set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_net [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_net [$net getName] [net_pins $net]
}

global_route -start_incremental

# The patch's new nets; a register's output takes the register's name.
# The base keeps register names with escaped brackets, so that the netlist
# writes each as one name and not as a bit of a bus; new names follow.
set new_nets [dict create]
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}
proc patch_net {reference point} {
  global block new_nets
  lassign $reference kind name
  if {$kind eq "new"} {
    if {![dict exists $new_nets $name]} {
      if {[$block findNet [escaped $name]] ne "NULL"} { error "net $name exists already" }
      dict set new_nets $name [odb::dbNet_create $block [escaped $name]]
    }
    return [dict get $new_nets $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "patch names net $name, which the base lacks" }
  return [nearest_copy $net $point]
}

proc spare_inst {item} {
  global block assignment
  if {![dict exists $assignment $item]} { error "no spare is assigned to $item" }
  set name [dict get $assignment $item]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "spare $name of $item is not in the base" }
  return $inst
}

proc rewire {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  dict lappend ::new_loads [$net getName] $iterm
}
set new_loads [dict create]

# registers first: each output net takes its register's name before any
# input refers to it, then the inputs
set used {}
foreach flop $eco_flops {
  lassign $flop flop_name master domain connections
  set inst [spare_inst $flop_name]
  $inst setDoNotTouch 0
  foreach {pin reference} $connections {
    if {$pin ne "Q"} continue
    set name [lindex $reference 1]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { error "spare [$inst getName] has no scan output net" }
    if {[$block findNet [escaped $name]] ne "NULL"} { error "net $name exists already" }
    if {![$net rename [escaped $name]]} { error "cannot name [$net getName] $name" }
    dict set new_nets $name $net
  }
}
foreach flop $eco_flops {
  lassign $flop flop_name master domain connections
  set inst [spare_inst $flop_name]
  set point [centre [$inst getBBox]]
  foreach {pin reference} $connections {
    if {$pin eq "Q"} {
      continue
    } elseif {$reference eq "tie_high"} {
      # a register without reset: the spare's reset stays on its tie-high
      set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tiehi"} {
        error "$pin of [$inst getName] is not tied high"
      }
    } else {
      rewire [$inst findITerm $pin] [patch_net $reference $point]
    }
  }
  lappend used $inst
}
foreach cell $eco_cells {
  lassign $cell cell_name master connections
  set inst [spare_inst $cell_name]
  if {[[$inst getMaster] getName] ne $master} { error "spare [$inst getName] is no $master" }
  $inst setDoNotTouch 0
  set point [centre [$inst getBBox]]
  foreach {pin reference} $connections {
    rewire [$inst findITerm $pin] [patch_net $reference $point]
  }
  lappend used $inst
}

# the pins that take the change's nets
set left_nets {}
foreach change $eco_reconnect {
  lassign $change inst_name pin reference
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "patch names instance $inst_name, which the base lacks" }
  set iterm [$inst findITerm $pin]
  lappend left_nets [[$iterm getNet] getName]
  rewire $iterm [patch_net $reference [centre [$inst getBBox]]]
}

# Cells that drive nothing any more stay in place: their inputs are tied
# low at the nearest spare group and their outputs left open.
set dead {}
while {[llength $left_nets]} {
  set left_nets [lassign $left_nets net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [load_count $net] > 0 || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} continue
    set tie [nearest_tie_low [centre [$inst getBBox]]]
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT" || [$input getSigType] in {POWER GROUND}} continue
      lappend left_nets [$input getName]
      rewire $iterm $tie
    }
    $driver disconnect
    lappend dead [$inst getName]
  }
  odb::dbNet_destroy $net
}

# A base net that the new loads take over the cells' fanout limit gets a
# spare BUF_4 near those loads: the buffer takes them, and the base loads
# nearest to it where the net is still over.
set free_buffers {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_4"
      && [[$inst findITerm X] getNet] eq "NULL"} {
    lappend free_buffers $inst
  }
}
set fanout_buffers 0
dict for {net_name iterms} $new_loads {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [load_count $net] <= $fanout_limit} continue
  if {[string match spare_*_lo $net_name] || [string match spare_*_hi $net_name]} continue
  set moving [lmap iterm $iterms { if {[$iterm getNet] eq $net} { set iterm } else continue }]
  if {[llength $moving] > $fanout_limit} { error "net $net_name takes [llength $moving] new loads, over one buffer's fanout" }
  set x 0
  set y 0
  foreach iterm $moving {
    lassign [centre [[$iterm getInst] getBBox]] px py
    set x [expr {$x + $px / [llength $moving]}]
    set y [expr {$y + $py / [llength $moving]}]
  }
  set best ""
  foreach buffer $free_buffers {
    set gap [distance [centre [$buffer getBBox]] [list $x $y]]
    if {$best eq "" || $gap < $best_gap} {
      set best $buffer
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "no free spare buffer for net $net_name" }
  set free_buffers [lsearch -all -inline -not -exact $free_buffers $best]
  $best setDoNotTouch 0
  set branch [odb::dbNet_create $block "eco_fanout_net_$fanout_buffers"]
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $branch
  }
  [$best findITerm A] disconnect
  [$best findITerm A] connect $net
  [$best findITerm X] connect $branch
  set point [centre [$best getBBox]]
  while {[load_count $net] > $fanout_limit} {
    set nearest ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getInst] eq $best} continue
      set gap [distance [centre [[$iterm getInst] getBBox]] $point]
      if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest $iterm
        set nearest_gap $gap
      }
    }
    $nearest disconnect
    $nearest connect $branch
  }
  if {[load_count $branch] > $fanout_limit} { error "net $net_name: the buffer's branch is over the fanout limit" }
  lappend used $best
  incr fanout_buffers
  puts [format "fanout: %s over %d, spare buffer %s %.1f um from its new loads takes %d" $net_name $fanout_limit \
    [$best getName] [expr {$best_gap / double($dbu)}] [load_count $branch]]
}
puts "spare buffers for fanout: $fanout_buffers"

# the result against the base: no instance added, removed, moved or resized
set instances_now 0
foreach inst [$block getInsts] {
  incr instances_now
  set name [$inst getName]
  if {![dict exists $before_inst $name]} { error "instance $name was added" }
  if {[dict get $before_inst $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "instance $name changed its master or place"
  }
}
if {$instances_now != [dict size $before_inst]} { error "instances removed" }

# changed nets lose their wires and are routed again
set touched 0
set report [open $::env(REPORTS_DIR)/eco_metal_nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before_net $name] && [dict get $before_net $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $report $name
  incr touched
}
close $report

set listing [open $::env(REPORTS_DIR)/eco_metal_used.txt w]
foreach inst $used { puts $listing [$inst getName] }
close $listing
set used_count [dict create]
foreach inst $used { dict incr used_count [[$inst getMaster] getName] }
puts "spares used: [llength $used] ([join [lmap {m n} [lsort -stride 2 $used_count] {format {%s %d} $m $n}] {, }])"
puts "base cells left dead, inputs tied: [llength $dead]"
puts "nets routed again: $touched"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_metal_drc.rpt -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_metal_antennas.log]
puts "antenna violations: $antennas"
write_db $::env(ECO_DB)
