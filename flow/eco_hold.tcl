# Timing ECO on the routed design: capacitance, slew and hold repaired against
# extracted wires at both corners, the new and changed cells legalized
# without moving the others, and only the nets they touch routed again.
# The extracted wires come from the routed stage's SPEF: extraction in this
# session would drop the router's patches from the database that is written.
# Environment: STAGE_DB (routed database in), STAGE_SPEF, ECO_DB (out),
# STAGE_SDC, PLATFORM_DIR, SRAM_NAME, LAYER_PARASITICS_FILE,
# HOLD_SLACK_MARGIN, FILL_CELLS, REPORTS_DIR.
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
set block [ord::get_db_block]

# the same cells as the flow may use
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

read_spef $::env(STAGE_SPEF)
puts [format "before: setup %.3f, hold slow %.3f, fast %.3f" [worst_slack -max -scene slow] \
  [worst_slack -min -scene slow] [worst_slack -min -scene fast]]

# each instance's master and place, and each net's pins, before the repair
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_net [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_net [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental
# SRAM read outputs: the Liberty limit is 64 fF, and sign-off's slow corner
# takes 1.12 times the nominal wire capacitance of this SPEF. A read net
# above 50 fF gets a buffer at the SRAM pin, which then drives the capture
# register's long wire.
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set net_name [[$iterm getNet] getName]
    with_output_to_variable text { report_net -scene slow -digits 5 $net_name }
    if {![regexp {Total capacitance: *([0-9.]+)} $text -> total]} {
      error "no capacitance for SRAM read net $net_name"
    }
    if {$total > 0.050} {
      set pin_box [$iterm getBBox]
      set pin_x [$pin_box xMin]
      set pin_y [$pin_box yMin]
      set dbu [$block getDbUnitsPerMicron]
      # the pins face a channel; the buffer stands 4 um into it
      set side [expr {[[$inst getBBox] yMin] == $pin_y ? -4.0 : 4.0}]
      [$iterm getNet] setDoNotTouch 0
      insert_buffer -net $net_name -buffer_cell sg13g2_buf_2 -buffer_name sram_read_buffer \
        -net_name sram_read_net -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + $side}]]
      incr buffered
    }
  }
}
puts "SRAM read nets buffered: $buffered"

# Routed loads above a driver's capacitance limit (repair buffers on long
# nets), then hold. The cells' Liberty gives most outputs' limit only as its
# default_max_capacitance of 0.3 pF, which the repair does not apply by
# itself, so the design gets it as a constraint here. The margins cover the
# slow corner's 1.12 times the nominal wire capacitance.
set_max_capacitance 0.3 [current_design]
repair_design -cap_margin 25 -slew_margin 25 -verbose

# A configuration may ask for weak drivers to be sized up on the routed
# wires: the repair above buffers long nets with the weakest buffer, which
# can then sit on a path that met before.
if {[info exists ::env(ECO_DRIVER_SIZING)] && $::env(ECO_DRIVER_SIZING) eq "1"} {
  set ::env(DRIVER_SIZING_ROUTED) 1
  source [file join [file dirname [file normalize [info script]]] size_drivers.tcl]
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose

# new and resized cells are legalized; every cell already in place stays
set locked {}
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

# nets whose pins changed, or whose cells were resized or moved, lose their wires
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {[dict get $before_inst $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_DB)
