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

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

read_spef $::env(STAGE_SPEF)
proc report_slack {label} {
  puts [format "%s: setup %.3f, hold slow %.3f, fast %.3f" $label [worst_slack -max -scene slow] \
    [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
}
report_slack before

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# routed base and stage start
set base [dict create]
set places [open $::env(ECO_PLACES)]
while {[gets $places line] >= 0} {
  dict set base [lindex $line 0] [lrange $line 1 end]
}
close $places
set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_net [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_net [$net getName] [net_pins $net]
}

# Only cells that the ECO added and the nets they touch are repaired, so
# the base and its clock tree stay as signed off.
set scope_nets 0
foreach inst [$block getInsts] {
  if {![dict exists $base [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set in_scope 0
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $base [$inst getName]]} { set in_scope 1 }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK GCLK A_CLK}} { set clock 1 }
  }
  if {$in_scope && !$clock} {
    incr scope_nets
  } else {
    $net setDoNotTouch 1
  }
}
puts "nets open to repair: $scope_nets"

remove_fillers
global_route -start_incremental

# Base cells are locked through the repair too, which else moves a
# neighbour aside for a cell it makes larger.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The cells' Liberty gives most outputs' capacitance limit only as its
# default of 0.3 pF, which the repair does not apply by itself.
set_max_capacitance 0.3 [current_design]
repair_design -cap_margin 25 -slew_margin 25 -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose

# only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_inst $name] && [lindex [dict get $before_inst $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# changed and moved nets lose their wires
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict get $before_inst [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
set drc_report $::env(REPORTS_DIR)/eco_repair_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# antenna repair rounds
set antenna_report $::env(REPORTS_DIR)/eco_repair_antennas.log
set antennas [check_antennas -report_file $antenna_report]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $antenna_report]
}
puts "antenna violations: $antennas"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_slack "after (wires of the ECO route)"

# changes against the routed base
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base $name]} {
    incr added
    continue
  }
  lassign [dict get $base $name] base_master base_location
  if {$base_master ne $master} { incr resized }
  if {$base_location ne [$inst getLocation]} { incr moved }
}
set removed 0
dict for {name value} $base {
  if {![dict exists $present $name]} { incr removed }
}
set limit [expr {[dict size $base] * $::env(MOVED_LIMIT_PCT) / 100.0}]
puts [format "against the routed base: %d cells added, %d removed, %d resized, %d moved (limit %.0f, %s %% of %d)" \
  $added $removed $resized $moved $limit $::env(MOVED_LIMIT_PCT) [dict size $base]]
if {$moved > $limit} { error "$moved cells moved, more than $::env(MOVED_LIMIT_PCT) % of the routed base" }
write_db $::env(ECO_DB)
