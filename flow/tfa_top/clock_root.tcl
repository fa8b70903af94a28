# CLOCK ROOT
# The root multiplexer stands at the east end of the south band, the rows
# nearest the clk_core pin, and the two divider gates at the east end of the
# central band, the middle of the top's registers and macros. They are placed
# before global placement, so that the divider's enable logic comes to its
# gate, and held (FIRM and dont-touch), so that neither placement, repair nor
# the tree builder moves or copies them. In run R21 the placer had put the
# multiplexer east of the partitions and the gates 300 um apart, and the tree
# reached the registers 537 to 987 ps after the pin.
#
# Sourced by floorplan.tcl, which defines block, um, snap, core_*, row_pitch,
# site_w and the halo variables' environment.

proc clock_root_place {name x y} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "clock root: no instance $name"
  }
  set dbu [$block getDbUnitsPerMicron]
  set ydbu [expr {round($y * $dbu)}]
  set orient R0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $ydbu} {
      set orient [$row getOrient]
      break
    }
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] $ydbu
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  utl::info FLW 951 [format "clock root: %s at (%.3f, %.3f) %s" $name $x $y $orient]
}

set clock_halo_x $::env(MACRO_ROWS_HALO_X)
set clock_port3 [$block findInst u_port3]
set clock_port2 [$block findInst u_port2]
set clock_port1 [$block findInst u_port1]
set clock_x [snap [expr {[um [[$clock_port3 getBBox] xMin]] - $clock_halo_x - 3.0}] $site_w $core_x0]

# Multiplexer: the south band's first rows.
set mux_y [snap [expr {$core_y0 + 2 * $row_pitch}] $row_pitch $core_y0]
clock_root_place u_clocking.u_root_mux.u_ao $clock_x $mux_y
clock_root_place u_clocking.u_root_mux.u_inv $clock_x [expr {$mux_y + $row_pitch}]

# Gates: the middle of the gap between partitions 1 and 2, beside the central band.
set gap_y [expr {([um [[$clock_port2 getBBox] yMax]] + [um [[$clock_port1 getBBox] yMin]]) / 2.0}]
set gate_y [snap $gap_y $row_pitch $core_y0]
clock_root_place u_clocking.u_core_gate.u_icg $clock_x $gate_y
clock_root_place u_clocking.u_cfg_gate.u_icg $clock_x [expr {$gate_y + 2 * $row_pitch}]
