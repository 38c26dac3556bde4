source [file join [file dirname [info script]] settings.tcl]
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir/lef $handoff_dir/verilog

read_db $pnr_dir/6_final.odb

# ABSTRACT
write_abstract_lef $handoff_dir/lef/$design_top.lef

# NETLISTS
write_verilog -include_pwr_gnd $handoff_dir/verilog/${design_top}_pg.v
write_verilog -remove_cells [concat $physical_only_cells $fill_cells] $handoff_dir/verilog/$design_top.v
