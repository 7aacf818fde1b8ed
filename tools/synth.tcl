set output_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# the SRAM of the form being built; the base's unless the make include names another
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
if {[info exists ::env(SRAM_NAME)] && $::env(SRAM_NAME) ne ""} {
  set sram $::env(SRAM_NAME)
}

set_thread_count $::env(NUM_CORES)

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/${sram}_slow_1p08V_125C.lib
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram.lef

# scan flops come in at the floorplan, hold cells during layout
set barred {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# The mapping of a metal-only ECO takes only the masters that the spare
# cells offer (SYNTH_SPARE_MASTERS, the layout's scan flop given as its
# plain twin); the SRAM and the instantiated clock gate stay as they are.
if {[info exists ::env(SYNTH_SPARE_MASTERS)] && $::env(SYNTH_SPARE_MASTERS) ne ""} {
  set allowed [concat $::env(SYNTH_SPARE_MASTERS) sg13g2_slgcp_1]
  set liberty [open $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set barred {}
  foreach {line cell} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $liberty]] {
    if {[string match sg13g2_* $cell] && $cell ni $allowed} { lappend barred $cell }
  }
  close $liberty
  set barred [lsort -unique $barred]
  if {[llength $barred] < 50} {
    error "spare mapping: only [llength $barred] cells barred, the library was not read"
  }
}
set_dont_use $barred

# each tied output gets its own cell, so scan stitching can take it over
set_tie_cells -per_port

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The count by unit comes from a second run that keeps the modules as groups
# of cells; the flow takes the flat netlist.
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
if {$by_unit} {
  set_keep_hierarchy -all -across
}

read_rtl -top rccb {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# The smoothing loop gets a tighter bound than its clock, so that synthesis
# spends its spare time on the loop's speed and not on its area; the
# placement target for the loop is 1.0 ns of slack.
if {!$by_unit} {
  set_max_delay 5.0 -to [get_cells {u_smoother?u_loop_r?y_q* u_smoother?u_loop_b?y_q*}]
}

if {$by_unit} {
  synthesize
  report_cell_usage > $output_dir/synth_units.txt
  exit 0
}

synthesize -stages $output_dir/stages

report_results > $output_dir/synth_results.txt
report_cell_usage > $output_dir/synth_cells.txt
report_estimate > $output_dir/synth_estimate.txt
write_netlist $output_dir/rccb.v
