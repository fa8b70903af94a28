# CLOCK ROOT
# The root multiplexer stands at the east end of the south band, the rows
# nearest the clk_core pin, and the two divider gates at the east end of the
# central band, the middle of the top's registers and macros. They are placed
# before global placement, so that the divider's enable logic comes to its
# gate, and held (FIRM and dont-touch), so that neither placement, repair nor
# the tree builder moves or copies them. The four divider registers, which
# make the divider gate's enable and are clocked beside it after the tree
# (post_cts.tcl), are placed and held in the two rows above that gate, so
# that the placer brings their input logic to them: on R48 they stood about
# 300 um away, and the wire to them slowed the gate's clock pin by 160 ps
# and gave their own clock pins 739 ps of slew. In run R21 the placer had put the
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

# Divider registers: the two rows above the divider gate, westwards from the
# gates' edge, 2 um apart so that repair may size them in place. They stay
# open to edits (scan stitching, the clock move after the tree).
set divider_row 0
set divider_x $clock_x
foreach pattern {u_clocking.sync_divider* u_clocking.divide_hold* u_clocking.divide_count*} {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set width [um [[$inst getMaster] getWidth]]
    set divider_x [snap [expr {$divider_x - $width - 2.0}] $site_w $core_x0]
    set divider_y [expr {$gate_y + (3 + $divider_row) * $row_pitch}]
    clock_root_place [$inst getName] $divider_x $divider_y
    [$block findInst [$inst getName]] setDoNotTouch 0
    if {$divider_x < $clock_x - 14.0} {
      incr divider_row
      set divider_x $clock_x
    }
  }
}
