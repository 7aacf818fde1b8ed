set platform_dir $::env(PLATFORM_DIR)
set sram $::env(SRAM_NAME)
set case $::env(SIZE_CASE)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram.lef

# each bad case leaves out one part of the timing data
set slow_corner [expr {$case eq "no_slow" ? "worst" : "slow"}]
define_corners $slow_corner fast
if {$case eq "no_cells"} {
  read_liberty -corner $slow_corner $platform_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/${sram}_fast_1p32V_m55C.lib
} elseif {$case ne "no_liberty"} {
  read_liberty -corner $slow_corner $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner $slow_corner $platform_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $platform_dir/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(STAGE_DB)

# the constraints name the cells' slow library
if {$case ni {no_clocks no_liberty no_cells}} {
  read_sdc $::env(STAGE_SDC)
}
if {$case ne "no_rc"} {
  source $::env(LAYER_PARASITICS_FILE)
}

source $::env(PROJECT_DIR)/flow/size_drivers.tcl
