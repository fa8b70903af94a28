# PIN SLOTS
# Track positions of the given layers between lo and hi along one edge, every
# step-th track, merged in order of position.
proc edge_slots {side lo hi layer_steps} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set slots {}
  foreach {layer_name step} $layer_steps {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set coords [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set lo_dbu [ord::microns_to_dbu $lo]
    set hi_dbu [ord::microns_to_dbu $hi]
    set count 0
    foreach coord $coords {
      if {$coord < $lo_dbu || $coord > $hi_dbu} {
        continue
      }
      if {$count % $step == 0} {
        lappend slots [list $coord $layer_name]
      }
      incr count
    }
  }
  return [lsort -integer -index 0 $slots]
}

# Spreads the pins, in the order given, evenly over the slots of one edge.
proc place_edge_pins {names side lo hi layer_steps} {
  set slots [edge_slots $side $lo $hi $layer_steps]
  set count [llength $names]
  if {$count > [llength $slots]} {
    utl::error FLW 920 "$count pins do not fit the [llength $slots] slots on the $side edge from $lo to $hi um"
  }
  set die [[ord::get_db_block] getDieArea]
  set depth 0.24
  set stride [expr {double([llength $slots]) / $count}]
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int(($index + 0.5) * $stride)}]] coord layer_name
    set width [expr {$layer_name in {M4 M5} ? 0.024 : 0.032}]
    set position [ord::dbu_to_microns $coord]
    switch $side {
      west  { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $depth / 2}] $position] }
      east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $depth / 2}] $position] }
      south { set location [list $position [expr {[ord::dbu_to_microns [$die yMin]] + $depth / 2}]] }
    }
    set size [expr {$side eq "south" ? [list $width $depth] : [list $depth $width]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# FABRIC, WEST EDGE
# The beat enters in the middle of the west edge, beside the central band,
# DW 0 northmost with each DW's start and end flags next to its bits.
set fabric_pins {}
for {set dw 0} {$dw < 32} {incr dw} {
  lappend fabric_pins "fab_sop\[$dw\]" "fab_eop\[$dw\]"
  for {set bit [expr {32 * $dw}]} {$bit < 32 * ($dw + 1)} {incr bit} {
    lappend fabric_pins "fab_data\[$bit\]"
  }
  if {$dw == 15} {
    lappend fabric_pins fab_valid fab_ready
  }
}
set fabric_span 120.0
set middle [expr {($core_y0 + $core_y1) / 2.0}]
place_edge_pins [lreverse $fabric_pins] west [expr {$middle - $fabric_span / 2}] \
  [expr {$middle + $fabric_span / 2}] {M4 2 M6 2}

# MAC PORTS, EAST EDGE
# Each port's pins face the eastern band of its slice. They keep the order of
# the partition pins that they connect to, so that the bus does not cross.
for {set slice 0} {$slice < 4} {incr slice} {
  set keyed {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match "mac${slice}_*" $name]} {
      continue
    }
    set key ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm getInst] eq $port_inst($slice)} {
        set key [lindex [$iterm getAvgXY] 2]
      }
    }
    if {$key eq ""} {
      utl::error FLW 921 "port $name does not reach partition $slice"
    }
    lappend keyed [list $key $name]
  }
  set names [concat [list "rst_mac${slice}_n"] [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]]
  lassign $band(east,$slice) y0 y1
  place_edge_pins $names east [expr {$y0 + 1.0}] [expr {$y1 - 1.0}] {M4 2 M6 2}
}

# REGISTER PORT, CLOCK AND TEST, SOUTH EDGE
# The clock pin sits at the middle of the south edge, below the root of the
# clock tree, and the test pins east of it, below the partition's scan pins.
# The register port lies west of the partition, beside the logic it serves:
# below the partition its 116 wires crowded the 5 um strip along the die's
# edge after the clock tree (run R20).
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set cfg_pins [concat {cfg_req cfg_write} [bus_bits cfg_addr 16] [bus_bits cfg_wdata 32] \
  {cfg_ack} [bus_bits cfg_rdata 32] {cfg_phase rst_cfg_n}]
set cfg_east [expr {$port_x - 12.0}]
place_edge_pins $cfg_pins south [expr {$cfg_east - 40.0}] $cfg_east {M5 2}
place_edge_pins {clk_core} south [expr {$middle - 0.5}] [expr {$middle + 0.5}] {M5 1}
set test_pins [concat {sync_pulse rst_core_n scan_clk scan_mode scan_en} \
  [bus_bits scan_in 72] [bus_bits scan_out 72]]
place_edge_pins $test_pins south [expr {$middle + 2.0}] [expr {$middle + 80.0}] {M5 2}
