# Slack of the paths that a functional change touches, against a stage's
# extracted wires: the worst setup path into each named register group at
# the slow corner and the worst hold at the fast corner, then the worst
# setup path into each of the first two groups in full. Arguments in the environment: STAGE_DB,
# STAGE_SDC, STAGE_SPEF, STAGE_REPORT and CHANGE_REGISTERS (patterns of the
# registers' output nets, which carry the RTL names where the registers are
# spare flops).
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(SRAM_NAME)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram.lef
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform_dir/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform_dir/lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(STAGE_SPEF)

set report [open $::env(STAGE_REPORT) w]
proc data_pins {pattern} {
  set pins {}
  foreach net [get_nets -quiet $pattern] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set data [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/D]
      if {[llength $data]} { lappend pins $data }
    }
  }
  if {![llength $pins]} { error "no register drives a net that matches $pattern" }
  return $pins
}
foreach pattern $::env(CHANGE_REGISTERS) {
  set pins [data_pins $pattern]
  set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max -scenes slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pins -path_delay min -scenes fast] 0] slack]
  puts $report [format "%-40s %3d registers, setup %7.3f ns (slow), hold %7.3f ns (fast)" $pattern [llength $pins] $setup $hold]
}
puts $report ""
# the worst setup path into each of the first two groups in full
foreach pattern [lrange $::env(CHANGE_REGISTERS) 0 1] {
  with_output_to_variable text {
    report_checks -to [data_pins $pattern] -path_delay max -scenes slow -fields {fanout cap slew} -digits 3
  }
  puts $report $text
}
close $report
