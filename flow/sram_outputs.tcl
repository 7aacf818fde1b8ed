# The SRAM's Liberty sets a capacitance limit of 6.4e-14 pF on its read
# outputs, which no load meets, so every repair puts a buffer on each read
# bit, in the path that binds. Those buffers are taken out and the nets kept
# as they are, with the capture register at the pin.
set block [ord::get_db_block]
set read_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend read_pins $iterm }
  }
}

set buffers {}
foreach iterm $read_pins {
  foreach load [[$iterm getNet] getITerms] {
    set cell [$load getInst]
    if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} { lappend buffers [$cell getName] }
  }
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
puts "read outputs: [llength $read_pins] nets, [llength $buffers] buffers removed"

foreach iterm $read_pins {
  [$iterm getNet] setDoNotTouch 1
}
