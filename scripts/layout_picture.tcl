# picture of a placed or routed DEF: DEF and PNG paths come from the environment
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
# the form's SRAM, the base's unless SRAM_NAME names another
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
if {[info exists ::env(SRAM_NAME)]} { set sram $::env(SRAM_NAME) }
read_lef $platform_dir/lef/$sram.lef
read_def $::env(PICTURE_DEF)

# supply straps hide the cells at this scale
save_image -resolution 2.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
exit
