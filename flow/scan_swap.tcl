# Each flop is rebuilt as its scan twin, which has two more pins, so the
# database cannot swap the masters in place. The scan pins stay open until
# the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {![string match sg13g2_sdf* [$master getName]] && [$master getName] ne "sg13g2_slgcp_1"} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left]} {
  error "registers without a scan twin: [lrange $left 0 9]"
}
puts "scan swap: $swapped flops"
