# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the registers that launch into them and capture from them. Their
# clock pins are taken off the clock net here and joined to the register
# tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
  set iterm [$inst findITerm A_CLK]
  lappend ::sram_clock_pins [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "clock pins of [expr {[llength $::sram_clock_pins] / 2}] SRAMs detached"
