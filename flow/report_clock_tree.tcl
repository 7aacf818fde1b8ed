# Clock tree figures of a stage at the slow corner: for each clock, its
# insertion delay and skew at the registers and its leaf nets with their
# loads and free places; for each SRAM, the lead of its clock over its
# capture registers and over the registers that drive its inputs.
# Environment: STAGE_DB, STAGE_SDC, STAGE_SPEF (empty: placement estimate),
# PLATFORM_DIR, SRAM_NAME, LAYER_PARASITICS_FILE, STAGE_REPORT.
set platform_dir $::env(PLATFORM_DIR)
set sram $::env(SRAM_NAME)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/${sram}_slow_1p08V_125C.lib
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {$::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# the cells' fanout limit, and the loads a leaf may carry so that two
# places stay free on it
set fanout_limit 8
set leaf_budget 6

proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {$value eq "" || ![string is double $value] || $value > 1e9} {
    error "no clock arrival at $pin_name"
  }
  return $value
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set report [open $::env(STAGE_REPORT) w]

# Walk each clock from its port through buffers, inverters and clock gates;
# a leaf net is one that reaches a register or an SRAM.
foreach clock {pix_clk hclk} {
  set frontier [list [[$block findBTerm $clock] getNet]]
  set leaves {}
  set arrivals {}
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set loads 0
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        # clock gates pass the clock on to their registers
        if {[$master isBlock] || ([$master isSequential] && ![string match *lgcp* [$master getName]])} {
          incr sinks
          if {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend arrivals [arrival "[$inst getName]/CLK"]
          }
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
      if {$sinks} { lappend leaves [$net getName] $loads }
    }
    set frontier $next
  }
  if {![llength $arrivals]} {
    error "clock $clock reaches no register"
  }
  set most 0
  set over 0
  set free 0
  dict for {name loads} $leaves {
    set most [expr {max($most, $loads)}]
    if {$loads > $leaf_budget} { incr over }
    incr free [expr {$fanout_limit - $loads}]
  }
  puts $report [format "%s_registers %d" $clock [llength $arrivals]]
  puts $report [format "%s_insertion_mean_ns %.3f" $clock [mean $arrivals]]
  puts $report [format "%s_insertion_max_ns %.3f" $clock [tcl::mathfunc::max {*}$arrivals]]
  puts $report [format "%s_skew_ns %.3f" $clock \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  puts $report [format "%s_leaf_nets %d" $clock [dict size $leaves]]
  puts $report [format "%s_leaf_loads_max %d" $clock $most]
  puts $report [format "%s_leaves_over_%d %d" $clock $leaf_budget $over]
  puts $report [format "%s_free_leaf_places %d" $clock $free]
}

# SRAM leads: mean clock arrival of the capture registers (and of the
# registers that drive the SRAM's inputs) less the SRAM's own
set least_lead 1e9
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set capture {}
  set launch {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match A_DOUT* $pin]} {
      foreach load [$net getITerms] {
        set flop [$load getInst]
        if {[[$flop getMaster] isSequential] && ![[$flop getMaster] isBlock]} {
          lappend capture [arrival "[$flop getName]/CLK"]
        }
      }
    } elseif {[$iterm isInputSignal] && $pin ne "A_CLK"} {
      # back through the buffers and delay cells that repair put on the way
      set driver [$net getFirstOutput]
      while {$driver ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
        lappend launch [arrival "[[$driver getInst] getName]/CLK"]
      }
    }
  }
  if {![llength $capture] || ![llength $launch]} {
    error "[$inst getName]: no capture or launch registers found"
  }
  set clock_arrival [arrival "[$inst getName]/A_CLK"]
  set name [lindex [split [$inst getName] ./] 0]
  set lead [expr {[mean $capture] - $clock_arrival}]
  set least_lead [expr {min($least_lead, $lead)}]
  puts $report [format "%s_clock_ns %.3f" $name $clock_arrival]
  puts $report [format "%s_lead_capture_ns %.3f" $name $lead]
  puts $report [format "%s_lead_capture_least_ns %.3f" $name [expr {[tcl::mathfunc::min {*}$capture] - $clock_arrival}]]
  puts $report [format "%s_lead_launch_ns %.3f" $name [expr {[mean $launch] - $clock_arrival}]]
}
puts $report [format "sram_lead_least_ns %.3f" $least_lead]

# Clock gates: the registers behind each, the most loads on a leaf below
# it, its distance from their centre, and the setup slack of its enable.
# An SRAM whose capture registers sit behind a gate must take its clock
# from above that gate.
proc gated_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      lappend registers $inst
    } elseif {![$master isBlock]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend registers {*}[gated_registers [$out getNet]]
        }
      }
    }
  }
  return $registers
}

proc leaf_loads_below {net} {
  set most 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set most [expr {max($most, [leaf_loads_below [$out getNet]])}]
        }
      }
      incr loads -1
    }
  }
  return [expr {max($most, $loads)}]
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

set units [[$block getTech] getDbUnitsPerMicron]
set gated_nets {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  set registers [gated_registers $gclk]
  if {![llength $registers]} {
    error "clock gate [$inst getName] drives no register"
  }
  set name [string map {. _ / _} [regsub {[./]u_cell$} [$inst getName] ""]]
  lassign [centre $registers] x y
  set box [$inst getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y) / $units}]
  set slack [get_property [get_pins "[$inst getName]/GATE"] slack_max]
  if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e9} {
    error "no setup slack at the enable of [$inst getName]"
  }
  puts $report [format "gate_%s_registers %d" $name [llength $registers]]
  puts $report [format "gate_%s_leaf_loads_max %d" $name [leaf_loads_below $gclk]]
  puts $report [format "gate_%s_distance_um %.1f" $name $distance]
  puts $report [format "gate_%s_enable_slack_ns %.3f" $name $slack]
  foreach register $registers { dict set gated_nets [$register getName] $gclk }
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set gates {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[dict exists $gated_nets [$flop getName]]} {
        dict set gates [[dict get $gated_nets [$flop getName]] getName] 1
      }
    }
  }
  set name [lindex [split [$inst getName] ./] 0]
  puts $report [format "%s_capture_gated %d" $name [expr {[dict size $gates] > 0}]]
  # every net below a capture gate, down to the registers
  set below {}
  set frontier [lmap net_name [dict keys $gates] {$block findNet $net_name}]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      dict set below [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} continue
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set frontier $next
  }
  set clock_net [[$inst findITerm A_CLK] getNet]
  puts $report [format "%s_clock_below_gate %d" $name [dict exists $below [$clock_net getName]]]
}
close $report
