set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$::env(SRAM_NAME).lef
read_db $::env(VIEW_DB)

# Every layer that the block uses is closed over the whole outline, pins
# aside, so the chip routes across it on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# the kit's rules are nominal, which is the typical corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
