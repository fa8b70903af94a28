# SOFT BLOCKAGES
# They only steer global placement. They go now, so that repair can buffer
# the MAC and bank wires there and the saved layout has no keep-out.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 930 "removed $removed soft placement blockages"
