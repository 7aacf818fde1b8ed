set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$::env(SRAM_NAME).lef

# one corner's Liberty alone: with several corners loaded, the model of a
# fast corner takes the slow corner's clock-to-output
foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $::env(VIEW_MODEL)
