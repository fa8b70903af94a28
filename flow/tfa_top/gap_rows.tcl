# BANK GAP ROWS
# Two bank rows stand 6.48 um apart wherever two slices meet, and the macro
# halo of the tap stage leaves that gap without rows. Wires that pass both
# rows (the beat into the outer distribution stages and on to the outer
# partitions, their scan and register wires) then ran 180 um or more with no
# place for a repeater and reached up to 500 ps of slew at sign-off (run
# R26). Rows go back into the middle of each such gap across the bank column,
# with taps, so that repair can buffer there. The gaps between partitions
# keep no rows, since rows there crowded the gaps' mouths (run R17).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set gap_max [expr {round(10.0 * $dbu)}]
set gap_halo [expr {round(1.08 * $dbu)}]
set side_halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
# The new rows end 2.16 um short of the rows beside them. On R32 they abutted
# the rows west of the bank column, the rails of both became one, and the
# grid's M1 to M2 vias of the western part were left out (0.42 V of drop
# there in the flow's analysis).
set clearance [expr {round(2.16 * $dbu)}]
# A row's outer rails stay 0.1 um inside the macros' halo. On R34 the rails
# 0.024 and 0.054 um inside it got no via from the grid's M5 (the straps
# there end short of the halo), so they were fed along M1 and M2 from the
# straps between the macro pairs, 40 um away: 28.5 mV of drop on VDD and
# 16.1 mV on VSS at sign-off, where the gap rows' other rails read 9 mV. The
# rails 0.12 um inside had their vias.
set rail_margin [expr {round(0.1 * $dbu)}]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_w [$tap_master getWidth]

# partition column
set port_x0 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tfa_port"} {
    set port_x0 [[$inst getBBox] xMin]
    set port_x1 [[$inst getBBox] xMax]
  }
}

# bank rows by side and height
set bank_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  set side [expr {[$box xMin] < $port_x0 ? "west" : "east"}]
  dict lappend bank_rows [list $side [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
}

# gaps between a bank row and the next one up on its side
set gaps {}
foreach lower [dict keys $bank_rows] {
  foreach upper [dict keys $bank_rows] {
    lassign $lower side lower_y0 lower_y1
    lassign $upper upper_side upper_y0 upper_y1
    set gap [expr {$upper_y0 - $lower_y1}]
    if {$side ne $upper_side || $gap <= 0 || $gap > $gap_max} {
      continue
    }
    set spans [concat [dict get $bank_rows $lower] [dict get $bank_rows $upper]]
    set x0 [expr {[tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]] - $side_halo}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]] + $side_halo}]
    if {$side eq "west"} {
      set x1 [expr {min($x1, $port_x0 - $side_halo)}]
    } else {
      set x0 [expr {max($x0, $port_x1 + $side_halo)}]
    }
    set x0 [expr {max($x0, [[$block getCoreArea] xMin])}]
    set x1 [expr {min($x1, [[$block getCoreArea] xMax])}]
    lappend gaps [list $x0 [expr {$lower_y1 + $gap_halo}] $x1 [expr {$upper_y0 - $gap_halo}]]
  }
}

# core rows by height, for site and orientation
foreach row [$block getRows] {
  dict lappend core_rows [[$row getBBox] yMin] $row
  set site [$row getSite]
}
set site_w [$site getWidth]
set row_h [$site getHeight]
set tap_step [expr {round(20.0 * $dbu / $site_w) * $site_w}]
set core_x0 [[$block getCoreArea] xMin]

set added_rows 0
set added_taps 0
foreach gap $gaps {
  lassign $gap gap_x0 gap_y0 gap_x1 gap_y1
  dict for {y rows} $core_rows {
    if {$y < $gap_y0 + $rail_margin || $y + $row_h > $gap_y1 - $rail_margin} {
      continue
    }
    # a gap wide enough for the halo keeps its own rows
    set taken 0
    foreach row $rows {
      set box [$row getBBox]
      if {[$box xMax] > $gap_x0 && [$box xMin] < $gap_x1} {
        set taken 1
      }
    }
    if {$taken} {
      continue
    }
    set start [expr {$gap_x0 + $clearance}]
    set end [expr {$gap_x1 - $clearance}]
    set start [expr {$core_x0 + (($start - $core_x0 + $site_w - 1) / $site_w) * $site_w}]
    set sites [expr {($end - $start) / $site_w}]
    if {$sites < 10} {
      continue
    }
    set orient [[lindex $rows 0] getOrient]
    odb::dbRow_create $block "GAP_ROW_[incr added_rows]" $site $start $y $orient HORIZONTAL $sites $site_w

    # taps at both ends and every 20 um
    set row_end [expr {$start + $sites * $site_w}]
    set taps {}
    for {set x $start} {$x + $tap_w < $row_end} {incr x $tap_step} {
      lappend taps $x
    }
    lappend taps [expr {$row_end - $tap_w}]
    foreach x $taps {
      set tap [odb::dbInst_create $block $tap_master "TAP_GAP_[incr added_taps]"]
      $tap setOrient $orient
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
    }
  }
}
utl::info FLW 956 "added $added_rows rows and $added_taps taps in [llength $gaps] gaps between bank rows"
