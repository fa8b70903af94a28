set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap {value pitch {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# CORE AND MASTERS
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]

set port_master [$db findMaster tfa_port]
set sram_master [$db findMaster fakeram_256x128]
set port_w [um [$port_master getWidth]]
set port_h [um [$port_master getHeight]]
set sram_w [um [$sram_master getWidth]]
set sram_h [um [$sram_master getHeight]]
set row_pitch 0.27
set site_w 0.054

# BANK SIDES
# The row of each side's macros stands level with that side's bank pins on
# the partition, which may lie at its north or its south end. The mirrored
# slices are chosen so that the western bands of slices 1 and 2 meet in the
# central band beside the fabric pins.
proc bank_pins_high {master side port_w port_h} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {![string match "bank_?data*" [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    if {($side eq "west") == ($x < $port_w / 2.0)} {
      set sum [expr {$sum + ([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 905 "the partition has no bank pins on its $side edge"
  }
  return [expr {$sum / $count > $port_h / 2.0}]
}
set high(west) [bank_pins_high $port_master west $port_w $port_h]
set high(east) [bank_pins_high $port_master east $port_w $port_h]

# SLICES
# Port 0 takes the northern slice. Each partition is centred in its slice,
# with the macro row of each side level with that side's bank pins and the
# band on the other side of the row. A partition is placed so that its M4
# and M6 pins fall on the tracks, which repeat together every 192 nm. Both
# levels move the M6 grid onto the phase of M4 (flow/tracks.tcl), so a
# mirrored partition's pins are on track when its top edge is 24 nm past a
# period.
set slice_h [expr {$core_h / 4.0}]
set band_h [expr {$slice_h - $sram_h}]
set m4_pitch 0.048
set track_period 0.192
set mirror_phase 0.024
for {set slice 0} {$slice < 4} {incr slice} {
  set bottom [expr {$core_y1 - ($slice + 1) * $slice_h}]
  set top [expr {$bottom + $slice_h}]
  set mirrored($slice) [expr {($slice % 2) != $high(west)}]
  set centre_y [expr {$bottom + ($slice_h - $port_h) / 2.0}]
  if {$mirrored($slice)} {
    set port_y($slice) [expr {[snap [expr {$centre_y + $port_h}] $track_period $mirror_phase] - $port_h}]
  } else {
    set port_y($slice) [snap $centre_y $track_period]
  }
  foreach side {west east} {
    if {$high($side) != $mirrored($slice)} {
      set row_y($side,$slice) [expr {$port_y($slice) + $port_h - $sram_h}]
      set band($side,$slice) [list $bottom $row_y($side,$slice)]
    } else {
      set row_y($side,$slice) $port_y($slice)
      set band($side,$slice) [list [expr {$row_y($side,$slice) + $sram_h}] $top]
    }
  }
}

# COLUMNS
# The macro next to the partition on each side faces it, so its bank wires
# cross the partition gap straight on M4. The others stand in back-to-back
# pairs around channels that hold the pins of two macros, and the outermost
# western macro faces a channel along the die edge.
set pin_channel 10.8
set back_gap 1.08
set gap_width [dict create channel $pin_channel back $back_gap]

# {word orientation} in an unmirrored slice, west to east, from the core edge
# to the partition and from the partition to the buffer strip
set west_columns {channel {0 R0} back {1 MY} channel {2 R0} back {3 MY} channel}
set east_columns {channel {8 R0} back {4 MY} channel {5 R0} back {6 MY} channel {7 R0}}

# Width that the buffer strip does not need goes to the channel along the
# west edge, which widens the central band for the top's logic.
set fixed_width [expr {9 * $sram_w + 6 * $pin_channel + 4 * $back_gap + $port_w}]
set west_extra [expr {max(0.0, $core_w - $fixed_width - 6.0)}]
set x [expr {$core_x0 + $west_extra}]
foreach item [concat $west_columns port $east_columns] {
  if {$item eq "port"} {
    set port_x [snap $x $m4_pitch]
    set x [expr {$port_x + $port_w}]
  } elseif {[llength $item] == 1} {
    set x [expr {$x + [dict get $gap_width $item]}]
  } else {
    lassign $item word orient
    set column_x($word) [snap $x $site_w $core_x0]
    set column_orient($word) $orient
    set x [expr {$column_x($word) + $sram_w}]
  }
}
set buffer_strip [expr {$core_x1 - $x}]

utl::info FLW 901 [format "core %.2f x %.2f um, slice %.2f um, band %.2f um, gap between partitions %.2f um" \
  $core_w $core_h $slice_h $band_h [expr {$slice_h - $port_h}]]
utl::info FLW 902 [format "partition at x %.2f um, east buffer strip %.2f um, bank pins high west %d east %d" \
  $port_x $buffer_strip $high(west) $high(east)]
if {$buffer_strip < 4.0} {
  utl::error FLW 903 [format "the row does not fit the core, %.2f um left at the east edge" $buffer_strip]
}
if {$slice_h - $port_h < 4.32 || $band_h < 40.0} {
  utl::error FLW 904 [format "slice of %.2f um is too short for the partition and a band" $slice_h]
}

# The flops become scan flops ahead of the fences, which take instances, not
# names, and would lose a flop that is swapped after it joined one.
source $::env(SCAN_SWAP_TCL)
source [file join $flow_dir macros.tcl]
source [file join $flow_dir pins.tcl]
source [file join $flow_dir clock_root.tcl]
