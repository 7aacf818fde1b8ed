source $::env(FLOW_DIR)/place_compact.tcl

# Each clock gate is moved to the centre of the registers it clocks, so
# that the tree below it stays short; global placement sees the gated net
# as a clock and leaves the gate where its enable pulls it.
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set register [$iterm getInst]
    lassign [$register getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
    incr count
  }
  if {!$count} {
    error "clock gate [$inst getName] drives no register"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}
puts "clock gates moved to their registers"
