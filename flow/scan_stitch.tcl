set block [ord::get_db_block]

# chains of each clock, with the first scan port of each
set chain_plan {pix_clk {8 0} hclk {1 8}}

# clock of a flop: its clock net traced back through buffers, inverters and
# clock gates to a port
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

# place of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Orders instances along a path that sweeps bands of 60 um from south to
# north, alternately east and west, so that neighbours in the list are
# neighbours on the die.
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set band [expr {int($y / 60.0)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# A new buffer stands at the middle of what it joins, or just off the edge of
# an SRAM that covers that point. Detailed placement makes it legal later.
proc new_buffer {name pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x 0
  set y 0
  foreach pin $pins {
    set box [$pin getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 6 * $dbu : [$box yMax] + 2 * $dbu}]
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_plan $port]} {
    error "scan flop [$inst getName] has no clock from pix_clk or hclk"
  }
  dict lappend flops $port $inst
}

set report [open $::env(REPORTS_DIR)/3_3_scan_chains.txt w]
dict for {clock plan} $chain_plan {
  lassign $plan chain_count first_chain
  set ordered [serpentine [dict get $flops $clock]]
  set total [llength $ordered]
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain_number [expr {$first_chain + $index}]
    set first [expr {$index * $total / $chain_count}]
    set last [expr {($index + 1) * $total / $chain_count - 1}]
    set chain [lrange $ordered $first $last]

    # A chain must not end on the first stage of a synchronizer, whose
    # output would reach scan_out unsynchronized: move such a flop inward.
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [string match *meta_q* [[lindex $chain end] getName]]} {
      set chain [linsert [lrange $chain 0 end-1] $end-1 [lindex $chain end]]
      incr end -1
    }
    if {[string match *meta_q* [[lindex $chain end] getName]]} {
      error "scan chain $chain_number ends on a synchronizer"
    }

    # scan input through a buffer at the port
    set in_port [$block findBTerm "scan_in\[$chain_number\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain_number\]"]
      $in_port connect $in_net
    }
    set in_buffer [new_buffer "scan_in_buffer_$chain_number" [list $in_port [[lindex $chain 0] findITerm SCD]]]
    [$in_buffer findITerm A] connect $in_net
    set previous [output_net $in_buffer X]

    foreach flop $chain {
      [$flop findITerm SCD] connect $previous
      set previous [output_net $flop Q]
    }

    # scan output: the tie cell that held it low gives way to a buffer
    set out_port [$block findBTerm "scan_out\[$chain_number\]"]
    set out_net [$out_port getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        error "scan_out\[$chain_number\] is driven by [$tie getName], not by a tie cell"
      }
      odb::dbInst_destroy $tie
    }
    set out_buffer [new_buffer "scan_out_buffer_$chain_number" [list $out_port [[lindex $chain end] findITerm Q]]]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm X] connect $out_net

    puts $report "chain $chain_number $clock [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    puts "scan chain $chain_number: $clock, [llength $chain] flops"
  }
}
close $report

# scan_en reaches every flop through a tree of buffers, each driving at most
# eight loads that lie next to each other along the serpentine
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}
set loads [lmap flop [serpentine [concat {*}[dict values $flops]]] { $flop findITerm SCE }]
set level 0
while {[llength $loads] > 8} {
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set name "scan_en_buffer_${level}_[llength $drivers]"
    set buffer [new_buffer $name $group]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    foreach load $group { $load connect $net }
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  incr level
}
set root [new_buffer scan_en_buffer_root [concat $enable_port $loads]]
[$root findITerm A] connect $enable_net
set net [odb::dbNet_create $block scan_en_buffer_root_net]
[$root findITerm X] connect $net
foreach load $loads { $load connect $net }
puts "scan_en tree: [expr {$level + 1}] levels"
