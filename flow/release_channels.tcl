# The spares go in while the channel limits still stand, so that they keep
# out of the SRAM channels, and after the chains are stitched, so that no
# spare flop joins one.
source [file join [file dirname [info script]] spares.tcl]

# The detailed placer reads a density limit as a full blockage and would push
# the SRAMs' pin-edge registers out of their channels, so the limits go once
# global placement has used them.
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "released $released channel density limits"
