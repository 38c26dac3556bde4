# KEEP-OUT
# The process monitor sits in the core's northeast corner. No cell and no
# signal wire may enter it, and the power grid stops at its edge.
set keepout [list [expr {$core_right - $keepout_size}] [expr {$core_top - $keepout_size}] $core_right $core_top]
create_blockage -region $keepout
foreach layer $keepout_layers {
  create_obstruction -region $keepout -layer $layer
}
