# After the tree of the speed grade is built: each SRAM's clock is joined to
# the tree at a designed lead over its capture registers, bare clock nets
# get a buffer, and timing is repaired against the built tree.
set ::clock_tree_built 1
set block [ord::get_db_block]

# The read path needs the SRAM's clock ahead of its capture registers' by
# at least 0.45 ns at the slow corner in the routed layout (specification:
# clocking, budget of the speed grade). This step reads the new tree with
# placement estimates, and the routed layout has read up to 0.10 ns less,
# so an SRAM joins the tree 0.55 ns ahead. A leaf keeps two of its eight
# places free.
set lead_target 0.55
set leaf_budget 6

source $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc clock_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {$value eq "" || ![string is double $value] || $value > 1e9} {
    error "no clock arrival at $pin_name"
  }
  return $value
}

# Each SRAM: start at the leaf net that clocks most of its capture
# registers and walk up the tree, through buffers and pairs of inverters
# so that the edge keeps its sense, to the first net that arrives at least
# lead_target before the capture registers' mean arrival and has a free
# place. The SRAM joins that net. Where the capture registers sit behind a
# clock gate, the walk also passes the gate, and only nets above it may be
# joined, because below it the macro would see an edge only after a read.
proc clock_gate_above {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[regexp {^sg13g2_slgcp_} $driver_master]} { return 1 }
    if {![regexp {^sg13g2_(buf|inv)_} $driver_master]} { return 0 }
    set input [$driver_inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
}

foreach {sram_name clock_name} $::sram_clock_pins {
  set sram [$block findInst $sram_name]
  set leaves {}
  set arrivals {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$flop getMaster] isSequential] && ![[$flop getMaster] isBlock]} {
        dict incr leaves [[[$flop findITerm CLK] getNet] getName]
        lappend arrivals [clock_arrival "[$flop getName]/CLK"]
      }
    }
  }
  if {![dict size $leaves]} {
    error "$sram_name has no capture registers"
  }
  set capture_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set candidate [$block findNet $leaf]
  set below_gate [clock_gate_above $candidate]
  set inversions 0
  set chosen ""
  while {1} {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $driver_master]} {
      incr inversions
      set input [$driver_inst findITerm A]
    } elseif {[regexp {^sg13g2_buf_} $driver_master]} {
      set input [$driver_inst findITerm A]
    } elseif {$below_gate && [regexp {^sg13g2_slgcp_} $driver_master]} {
      set below_gate 0
      set input [$driver_inst findITerm CLK]
    } else {
      break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set candidate [$input getNet]
    set source [$candidate getFirstOutput]
    if {$below_gate || $inversions % 2 || $source eq "NULL"} continue
    set arrival [clock_arrival "[[$source getInst] getName]/[[$source getMTerm] getName]"]
    if {$capture_mean - $arrival >= $lead_target && [input_loads $candidate] < $leaf_budget} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    error "$sram_name: no net of the tree arrives $lead_target ns before its capture registers"
  }
  [$sram findITerm A_CLK] connect $chosen
  puts [format "%s clocked from %s, %.3f ns before its capture registers (mean)" $sram_name \
    [$chosen getName] [expr {$capture_mean - $arrival}]]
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

# repair at both corners against the built tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
