# Spare cells of the base, for metal-only changes after its base layers are
# made (specification: spare cells). A layout step of the base alone, after
# global placement and before the scan chains are stitched and the clock
# tree is built: SPARE_CELLS = 1 in the base's configuration, 0 in the speed
# grade's and the compact derivative's, which then only stitch their chains.
#
# Groups of three kinds, each with its own tie-high, tie-low and antenna
# diode: register and arithmetic groups from the plan (SPARE_PLAN, made from
# the trial ECO's need), and generic groups on a grid over the central area.
# Every input is tied through the group's tie cells and every output stays
# open. A spare flop has its data input tied low and its reset high, its
# clock on the clock net of its domain before the tree is built, so that
# the tree takes it as a sink, and its scan pins are stitched with the rest.

if {![info exists ::env(SPARE_CELLS)] || $::env(SPARE_CELLS) ne "1"} {
  source $::env(FLOW_DIR)/scan_stitch.tcl
  return
}

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FLOW_DIR)/geometry.tcl

# generic groups: the composition and the grid's pitch (um)
set generic_cells {
  sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1 sg13g2_xor2_1 1
  sg13g2_xnor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_nand3_1 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1
}
set generic_pitch 160.0
# a group's cells stand in rows of this width (um) around its place
set group_width 16.0

# clock nets by domain, as the registers see them before the tree
proc domain_net {domain} {
  set block [ord::get_db_block]
  switch -- $domain {
    hclk - pix_clk {
      set net [[$block findBTerm $domain] getNet]
    }
    gated {
      set gate [$block findInst u_smoother.u_clock_gate.u_cell]
      if {$gate eq "NULL"} { error "spares: the smoother's clock gate is missing" }
      set net [[$gate findITerm GCLK] getNet]
    }
    default { error "spares: unknown clock domain $domain" }
  }
  if {$net eq "NULL"} { error "spares: no net for clock domain $domain" }
  return $net
}

proc domain_of {clock} {
  if {$clock eq "hclk" || $clock eq "pix_clk"} { return $clock }
  if {$clock eq "u_smoother.u_clock_gate.u_cell"} { return gated }
  error "spares: clock $clock of the plan is not known"
}

# a group's place, moved off any macro it falls on (um)
proc free_place {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - 8}]
    set y0 [expr {[$box yMin] / double($dbu) - 8}]
    set x1 [expr {[$box xMax] / double($dbu) + 8}]
    set y1 [expr {[$box yMax] / double($dbu) + 8}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                     [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] _ x y
    }
  }
  list $x $y
}

# Hook scripts run inside a procedure, so what make_group shares is global.
set ::spare_count 0
set ::spare_groups {}
set ::spare_masters {}
set ::spare_group_width $group_width
set ::spare_report [open $::env(REPORTS_DIR)/3_3_spares.txt w]

proc make_group {name kind domain x y cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set group_width $::spare_group_width
  lassign [free_place $x $y] x y
  set row_height 3.78
  set low [odb::dbNet_create $block "${name}_lo"]
  set high [odb::dbNet_create $block "${name}_hi"]
  set clock_net [expr {$domain eq "" ? "NULL" : [domain_net $domain]}]
  set members {}
  foreach {master count} [concat sg13g2_tielo 1 sg13g2_tiehi 1 sg13g2_antennanp 1 $cells] {
    for {set index 0} {$index < $count} {incr index} {
      switch -- $master {
        sg13g2_tielo { set inst_name "${name}_tielo" }
        sg13g2_tiehi { set inst_name "${name}_tiehi" }
        sg13g2_antennanp { set inst_name "${name}_diode" }
        default { set inst_name "${name}_[string range $master 7 end]_$index" }
      }
      set cell_master [$db findMaster $master]
      if {$cell_master eq "NULL"} { error "spares: no master $master" }
      set inst [odb::dbInst_create $block $cell_master $inst_name]
      if {$inst eq "NULL"} { error "spares: $inst_name exists already" }
      lappend members $inst
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} continue
        switch -- $master {
          sg13g2_tielo { if {$pin eq "L_LO"} { $iterm connect $low } ; continue }
          sg13g2_tiehi { if {$pin eq "L_HI"} { $iterm connect $high } ; continue }
          sg13g2_antennanp { continue }
        }
        if {[$iterm isOutputSignal]} continue
        if {$master eq "sg13g2_sdfrbpq_1"} {
          switch -- $pin {
            CLK { $iterm connect $clock_net }
            RESET_B { $iterm connect $high }
            D { $iterm connect $low }
          }
          continue
        }
        $iterm connect $low
      }
      incr ::spare_count
      dict incr ::spare_masters $master
    }
  }
  # the cells in rows of group_width um, centred on the group's place
  set cursor 0.0
  set row 0
  foreach inst $members {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$cursor > 0 && $cursor + $width > $group_width} {
      set cursor 0.0
      incr row
    }
    set cx [expr {$x - $group_width / 2 + $cursor}]
    set cy [expr {$y + ($row - 1) * $row_height}]
    $inst setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
  }
  dict incr ::spare_groups $kind
  puts $::spare_report [format "%s %s %s %.1f %.1f %d" $name $kind [expr {$domain eq "" ? "-" : $domain}] $x $y [llength $members]]
}

# register and arithmetic groups from the plan
set plan [open $::env(SPARE_PLAN)]
set planned 0
while {[gets $plan line] >= 0} {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} continue
  set cells {}
  foreach item [lrange $line 5 end] {
    lassign [split $item :] master count
    lappend cells $master $count
  }
  lassign $line name kind clock x y
  set domain [expr {$clock eq "-" ? "" : [domain_of $clock]}]
  make_group $name $kind $domain $x $y $cells
  incr planned
}
close $plan
if {!$planned} { error "spares: the plan $::env(SPARE_PLAN) lists no group" }

# generic groups on a grid over the central area, their flops on pix_clk
set columns [expr {max(1, int(($central_urx - $central_llx) / $generic_pitch))}]
set rows [expr {max(1, int(($core_ury - $core_lly) / $generic_pitch))}]
set generic 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$central_llx + ($column + 0.5) * ($central_urx - $central_llx) / $columns}]
    set y [expr {$core_lly + ($row + 0.5) * ($core_ury - $core_lly) / $rows}]
    make_group "spare_generic_$generic" generic pix_clk $x $y $generic_cells
    incr generic
  }
}

foreach {master count} [lsort -stride 2 -index 0 $::spare_masters] {
  puts $::spare_report "master $master $count"
}
close $::spare_report
puts "spares: $::spare_count cells in [join [lmap {k v} $::spare_groups {format "%d %s" $v $k}] {, }] groups"

source $::env(FLOW_DIR)/scan_stitch.tcl

# the spares' gates, ties and diodes stay out of every repair; the flops
# stay free, since the tree builder moves their clock pins to its leaves
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    $inst setDoNotTouch 1
  }
}
