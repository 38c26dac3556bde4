set stage 6_1_fill
set stage_input $::env(PNR_DIR)/5_4_eco.odb
source [file join [file dirname [info script]] setup.tcl]

# FILLER CELLS
filler_placement $fill_cells
global_connect
check_placement

# SAVE
write_db $pnr_dir/$stage.odb
write_def $pnr_dir/$stage.def
