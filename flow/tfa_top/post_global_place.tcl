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

# PORT BUFFERS AT THEIR PORTS
# Global placement left some of the buffers that stand alone between a MAC
# output and its port far from the port: on R35 the buffer of mac2_data[876],
# whose partition pin and port both lie on the east side, stood 350 um to
# the west in the gap rows, and its unbuffered wire back to the port gave
# 1.1 ns of slew and -88.7 ps at placement, the worst end of the die. Each
# buffer whose input or output net joins a port and nothing else is moved
# to the port (inside the core), and detailed placement takes it to the
# nearest free site.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![[$inst getMaster] isCore] || [llength [$inst getITerms]] > 4 || ![string match "BUF*" [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  lassign [$inst getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) > 20 * [$block getDbUnitsPerMicron]} {
    incr moved
  }
  $inst setLocation $x $y
}
utl::info FLW 933 "port buffers moved to their ports, $moved of them from over 20 um away"
