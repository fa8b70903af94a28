# The partition is placed mirrored (MX) in slices 1 and 3. That reverses each
# edge's order north to south together with the slice around it, so one order
# serves all four copies.

set block [ord::get_db_block]

# PORTS BY BUS
# Bits of a bus in ascending order, scalars as themselves. The flow sources
# this file inside a procedure, so what the procedures share is global.
set ::port_bits [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend ::port_bits $base [list $index $name]
  } else {
    dict lappend ::port_bits $name [list 0 $name]
  }
}

proc ports {args} {
  set names {}
  foreach base $args {
    if {![dict exists $::port_bits $base]} {
      utl::error FLW 30 "no port $base"
    }
    foreach item [lsort -integer -index 0 [dict get $::port_bits $base]] {
      lappend names [lindex $item 1]
    }
  }
  return $names
}

proc bus_slice {base low count} {
  lrange [ports $base] $low [expr {$low + $count - 1}]
}

# SLOTS
# Track positions across an edge that stay clear of the power straps on the
# same layer, at least a corner gap from the die corners.
proc free_tracks {layer_name axis low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set coordinates [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$axis eq "y"} {
          lappend straps [list [$box yMin] [$box yMax]]
        } else {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  set free {}
  foreach coordinate $coordinates {
    if {$coordinate < $low || $coordinate > $high} {
      continue
    }
    set clear 1
    foreach strap $straps {
      lassign $strap strap_low strap_high
      if {$coordinate + $clearance > $strap_low && $coordinate - $clearance < $strap_high} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free [list $coordinate $layer_name]
    }
  }
  return $free
}

# Spreads the ports evenly over the free tracks of the layers given, within a
# share of the edge (0 to 1, from south or west), and fixes each pin there.
proc place_edge {edge layers names {from 0.0} {to 1.0}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set corner_gap [expr {2 * $dbu}]
  if {$edge in {left right}} {
    set axis y
    set start [$die yMin]
    set length [expr {[$die yMax] - $start}]
    set across [expr {$edge eq "left" ? [$die xMin] : [$die xMax]}]
  } else {
    set axis x
    set start [$die xMin]
    set length [expr {[$die xMax] - $start}]
    set across [expr {$edge eq "bottom" ? [$die yMin] : [$die yMax]}]
  }
  set low [expr {max($start + $corner_gap, $start + int($from * $length))}]
  set high [expr {min($start + $length - $corner_gap, $start + int($to * $length))}]

  set slots {}
  foreach layer $layers {
    lappend slots {*}[free_tracks $layer $axis $low $high]
  }
  set slots [lsort -integer -index 0 $slots]
  set count [llength $names]
  if {$count > [llength $slots]} {
    utl::error FLW 31 "$edge edge: $count pins, [llength $slots] free tracks"
  }
  utl::info FLW 32 "$edge edge: $count pins on [llength $slots] free tracks"

  set step [expr {double([llength $slots]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] along layer
    set along [expr {double($along) / $dbu}]
    set across_um [expr {double($across) / $dbu}]
    set location [expr {$axis eq "y" ? [list $across_um $along] : [list $along $across_um]}]
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -force_to_die_boundary
  }
}

# WEST EDGE
# South to north: the register bus, which comes from the south band, then the
# reports to admission and the tracker, the head tags and the beat, and last
# the bank pins of macros 0 to 3 beside the band where the bank wires run.
# Each macro's group follows its own pin column: read data, then write data.
set west [ports cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata]
lappend west {*}[ports adm_row_valid adm_row_queue adm_stage_free adm_fifo_free adm_dl_valid adm_dl_queue adm_dl_dw]
lappend west {*}[ports ord_sent_valid ord_sent_queue ord_sent_tlps ord_head]
lappend west {*}[ports in_close in_seg_valid in_seg_first in_seg_last in_seg_queue in_seg_end]
lappend west {*}[ports in_seg_close in_seg_fence in_seg_tag in_seg_trunc in_valid in_data]
for {set macro 0} {$macro < 4} {incr macro} {
  lappend west {*}[bus_slice bank_rdata [expr {128 * $macro}] 128]
  lappend west {*}[bus_slice bank_wdata [expr {128 * $macro}] 128]
}
lappend west {*}[ports bank_addr bank_we bank_ce]
place_edge left {M4 M6} $west

# EAST EDGE
# South to north: the bank pins of macros 4 to 8 (8 holds the check bits),
# with the eastern copy of the bank control amid them, then the MAC interface,
# whose bus leaves through the eastern band.
set east {}
for {set macro 4} {$macro < 9} {incr macro} {
  lappend east {*}[bus_slice bank_rdata [expr {128 * $macro}] 128]
  lappend east {*}[bus_slice bank_wdata [expr {128 * $macro}] 128]
  if {$macro == 6} {
    lappend east {*}[ports bank_east_addr bank_east_we bank_east_ce]
  }
}
lappend east {*}[ports mac_ready mac_valid mac_sof mac_eof mac_err mac_phase mac_empty mac_data]
place_edge right {M4 M6} $east

# NORTH AND SOUTH EDGES
# Clocks, resets, sync and the tied port number in the middle of the north
# edge, where the top's tree and reset pipelines arrive, with mac_clk_out
# beside mac_clk_in since the top joins them right there. Scan pins in the middle of the south edge, each
# chain's input beside its output.
set north [ports port_id scan_mode scan_en rst_mac_n cfg_reset clk_cfg core_reset sync clk_core mac_clk_out mac_clk_in]
place_edge top {M5} $north 0.45 0.55
set south {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge bottom {M5} $south 0.3 0.7

# Every signal port must have its pin by now.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    utl::error FLW 33 "port [$bterm getName] has no pin"
  }
}
