set output_dir [lindex $argv 0]
set top [lindex $argv 1]
set sources [lrange $argv 2 end]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(SRAM_NAME)

set_thread_count $::env(NUM_CORES)

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/${sram}_slow_1p08V_125C.lib
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram.lef

# cells, ties and registers as in synth.tcl
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill*}
set_tie_cells -per_port
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A unit has no constraints of its own, so it is built for area. The
# clock gates are instantiated and stay.
read_rtl -top $top {*}$sources

synthesize -stages $output_dir/stages

report_cell_usage > $output_dir/synth_cells.txt
write_netlist $output_dir/$top.v
