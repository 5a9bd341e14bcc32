# ============================================================================
# layout_images.tcl : pictures of the placed chip
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(FLOORPLAN_DEF)

save_image -resolution 2.0 $::env(IMAGE_DIR)/placement.png

gui::set_display_controls "Instances/StdCells" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
save_image -resolution 2.0 $::env(IMAGE_DIR)/floorplan.png
