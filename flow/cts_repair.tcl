set ::clock_tree_built 1
set block [ord::get_db_block]

proc clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# Each SRAM joins the tree two levels above the leaves of most of its
# capture registers, or higher where that net already drives 8 pins. Its
# clock then comes a little earlier than theirs, which helps both the read
# path and the hold of its inputs.
foreach {sram_name clock_name} $::sram_clock_pins {
  set sram [$block findInst $sram_name]
  set leaves {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$flop getMaster] isSequential] && ![[$flop getMaster] isBlock]} {
        dict incr leaves [[[$flop findITerm CLK] getNet] getName]
      }
    }
  }
  set net [$block findNet $clock_name]
  if {[dict size $leaves]} {
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set candidate [$block findNet $leaf]
    set level 0
    while {1} {
      set driver [$candidate getFirstOutput]
      if {$driver eq "NULL"} break
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set candidate [$input getNet]
      incr level
      if {$level >= 2 && [clock_sinks $candidate] < 8} {
        set net $candidate
        break
      }
    }
  }
  [$sram findITerm A_CLK] connect $net
  puts "$sram_name clocked from [$net getName]"
}

# The tree builder can leave a clock of ten registers or fewer on its root
# net, with no buffer between the port or clock gate and the registers.
set bare_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
    dict set bare_nets [$net getName] 1
  }
}
foreach net_name [dict keys $bare_nets] {
  insert_buffer -net $net_name -buffer_cell sg13g2_buf_4 -buffer_name clock_root_buffer -net_name clock_root_net
  puts "buffer inserted on bare clock net $net_name"
}

# port budgets against the built tree, then repair at both corners
source $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# weak drivers on met paths, which the repair above leaves or sizes down
# (the base takes the compact derivative's sizing)
source $::env(FLOW_DIR)/size_drivers.tcl
check_placement -verbose
