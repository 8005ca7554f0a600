source [file join [file dirname [info script]] scan.tcl]

# The flow skips this placement when the pads fix every pin, and the chains
# need one to follow.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

scan_stitch 8 $::env(SCAN_CHAINS_FILE)
