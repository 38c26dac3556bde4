# LIBRARIES AND LAYOUT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
foreach lef [list sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_256x64_c2_bm_bist \
    RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist] {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
# Supply nets are hidden so that the placed cells show. The picture frames
# the die exactly, so that the spare clusters can be marked on it.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_FILE)
