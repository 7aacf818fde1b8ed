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
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report [open $::env(STAGE_REPORT) w]

# figures, one per line
puts $report [format "setup_slack_ns %.3f" [worst_slack -max -scene slow]]
puts $report [format "setup_tns_ns %.3f" [total_negative_slack -max -scene slow]]
foreach corner {slow fast} {
  puts $report [format "hold_slack_%s_ns %.3f" $corner [worst_slack -min -scene $corner]]
  puts $report [format "hold_tns_%s_ns %.3f" $corner [total_negative_slack -min -scene $corner]]
}
with_output_to_variable loop_end {
  report_checks -path_group smooth_loop -path_delay max -scenes slow -format end -group_path_count 1
}
if {![regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $loop_end -> loop_slack]} {
  regexp {(-?[0-9.]+)\s*\n\s*$} $loop_end -> loop_slack
}
puts $report "smooth_loop_slack_ns $loop_slack"
with_output_to_variable area { report_design_area }
regexp {area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area -> cell_area utilization
puts $report "design_area_um2 $cell_area"
puts $report "utilization_pct $utilization"

# Each SRAM read into its capture registers at zero skew. The tree clocks
# each SRAM at least 0.45 ns ahead of its capture registers, which adds the
# same to these slacks.
set sram_lead 0.45
set least_read ""
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $sram ? [$inst getName] : [continue]}
  }]] {
  set ends [find_timing_paths -through [get_pins $inst/A_DOUT*] -path_delay max -scenes slow -group_path_count 1]
  if {![llength $ends]} {
    error "no read path from $inst"
  }
  set slack [get_property [lindex $ends 0] slack]
  puts $report [format "sram_read_slack_%s_ns %.3f" [string map {. _} $inst] $slack]
  if {$least_read eq "" || $slack < $least_read} { set least_read $slack }
}
puts $report [format "sram_read_slack_least_ns %.3f" $least_read]
puts $report [format "sram_read_slack_least_with_lead_ns %.3f" [expr {$least_read + $sram_lead}]]
puts $report ""

with_output_to_variable text {
  report_clock_min_period
  report_checks -path_group smooth_loop -path_delay max -scenes slow -group_path_count 1
  report_checks -path_delay max -scenes slow -group_path_count 1
  report_checks -path_delay min -group_path_count 1
  report_check_types -max_slew -max_capacitance -max_fanout
}
puts $report $text
close $report
