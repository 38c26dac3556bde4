set stage 6_final
set stage_input $::env(PNR_DIR)/eco1_2_route.odb
source [file join [file dirname [info script]] setup.tcl]

# SAVE
write_db $pnr_dir/$stage.odb
write_def $pnr_dir/$stage.def
write_verilog -remove_cells [concat $physical_only_cells $fill_cells] $pnr_dir/$stage.v
