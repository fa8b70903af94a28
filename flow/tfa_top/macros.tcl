# PARTITIONS
# The partitions are found by master, and their slice by instance name, and
# placed directly at the positions that floorplan.tcl puts on track.
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tfa_port"} {
    continue
  }
  if {![regexp {u_port(\d+)} [$inst getName] -> slice]} {
    utl::error FLW 910 "partition [$inst getName] has no port number in its name"
  }
  $inst setOrient [expr {$mirrored($slice) ? "MX" : "R0"}]
  $inst setLocation [expr {round($port_x * $dbu)}] [expr {round($port_y($slice) * $dbu)}]
  $inst setPlacementStatus FIRM
  set port_inst($slice) $inst
}
if {[array size port_inst] != 4} {
  utl::error FLW 911 "found [array size port_inst] partitions, expected 4"
}

# BANKS
# Each bank macro is found by master. Its bank and word come from the first
# two numbers of its instance name (u_bankN ... word M). Macros stay upright
# in every slice.
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {u_bank(\d+)\D+(\d+)} [$inst getName] -> slice word]} {
    utl::error FLW 912 "bank macro [$inst getName] has no bank and word in its name"
  }
  set side [expr {$column_x($word) < $port_x ? "west" : "east"}]
  place_macro -macro_name [$inst getName] -location [list $column_x($word) [snap $row_y($side,$slice) $m4_pitch]] \
    -orientation $column_orient($word)
  $inst setPlacementStatus FIRM
  incr sram_count
}
if {$sram_count != 36} {
  utl::error FLW 913 "found $sram_count bank macros, expected 36"
}

# EASTERN BANDS AND PARTITION GAPS
# The top's logic belongs west of the partitions. Every wire between the two
# sides passes a 6.5 um gap between partitions, since only M7 crosses one, so
# cells that spill east choke the gaps. Soft blockages keep global placement
# out of the east and the gaps. They are removed after it (post_global_place.tcl),
# so that repair can put buffers there for the MAC and bank wires.
proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
# The east strip keeps 2 um for the MAC port buffers. The 6 um left before
# drew u_cfg and the clk_cfg gate into it (run R11).
set port_x1 [expr {$port_x + $port_w}]
soft_blockage $port_x1 $core_y0 [expr {$core_x1 - 2.0}] $core_y1
for {set slice 0} {$slice < 4} {incr slice} {
  set bottom [expr {$core_y1 - ($slice + 1) * $slice_h}]
  soft_blockage $port_x $bottom $port_x1 $port_y($slice)
  soft_blockage $port_x [expr {$port_y($slice) + $port_h}] $port_x1 [expr {$bottom + $slice_h}]
}

# BEAT CORNERS
# The beat of each outer port climbs past the western macro row and turns
# into the partition's pins at the band's corner beside the partition. There
# the detailed router of run R22 was left with about 700 violations (x 100 to
# 140 um, y 660 to 680 um). Partial blockages hold global placement to 40%
# over these corners, and go with the soft blockages after it.
proc partial_blockage {x0 y0 x1 y1 density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity $density
}
set corner_x0 [expr {$port_x - 50.0}]
set north_row_top [expr {$row_y(west,0) + $sram_h}]
partial_blockage $corner_x0 $north_row_top $port_x [expr {$north_row_top + 25.0}] 40
partial_blockage $corner_x0 [expr {$row_y(west,3) - 25.0}] $port_x $row_y(west,3) 40
