source $::env(FLOW_DIR)/cts_repair_sized.tcl

# The repair against the built tree may split a reset port's loads and
# leave some of them on the port itself (hresetn in the first gated
# layout), where every input port must meet a buffer first.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
  set logic 0
  foreach load [$net getITerms] {
    if {![regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} { incr logic }
  }
  if {!$logic} continue
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name port_buffer -net_name port_net
  puts "buffer inserted at input port [$bterm getName]"
}
detailed_placement
check_placement -verbose
