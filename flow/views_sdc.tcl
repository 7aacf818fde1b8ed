set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$::env(SRAM_NAME).lef

define_corners {*}[dict keys $::env(VIEW_SCENES)]
dict for {corner files} $::env(VIEW_SCENES) {
  foreach liberty [lrange $files 0 end-1] {
    read_liberty -corner $corner $liberty
  }
}
read_db $::env(VIEW_DB)
dict for {corner files} $::env(VIEW_SCENES) {
  read_spef -corner $corner [lindex $files end]
}

# The port budgets count from the mean clock arrival once the tree is
# built. With every corner loaded, the reference register is the one that
# stays nearest that mean at all three.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc $::env(VIEW_SDC)
