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
