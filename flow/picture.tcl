# LIBRARIES AND LAYOUT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
foreach lef [list sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_256x64_c2_bm_bist \
    RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist] {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
# Supply nets are hidden so that the placed cells show.
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_FILE)
