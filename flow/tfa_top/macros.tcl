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
# into the partition's lowest in_data pins at the band's corner beside the
# partition, where those pins meet the bank pins of the row. The detailed
# router was left with 650 to 1,100 violations in the first rows there (runs
# R22 and R23, x 110 to 140 um, y 670 to 678 um), with cells placed at a
# density of 40% or more. The rows are cut there, so the wires have them.
proc cut_rows_over {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  lassign $box bx0 by0 bx1 by1
  set cut 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMax] <= $by0 || [$rbox yMin] >= $by1 || [$rbox xMax] <= $bx0 || [$rbox xMin] >= $bx1} {
      continue
    }
    set site [$row getSite]
    set site_w [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set rx0 [$rbox xMin]
    set rx1 [$rbox xMax]
    set ry [$rbox yMin]
    odb::dbRow_destroy $row
    set left [expr {($bx0 - $rx0) / $site_w}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $rx0 $ry $orient HORIZONTAL $left $site_w
    }
    set start [expr {$rx0 + (($bx1 - $rx0 + $site_w - 1) / $site_w) * $site_w}]
    set right [expr {($rx1 - $start) / $site_w}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $start $ry $orient HORIZONTAL $right $site_w
    }
    incr cut
  }
  utl::info FLW 955 [format "cut %d rows over (%.1f %.1f) (%.1f %.1f)" $cut $x0 $y0 $x1 $y1]
}
set corner_x0 [expr {$port_x - 40.0}]
set north_row_top [expr {$row_y(west,0) + $sram_h}]
cut_rows_over $corner_x0 $north_row_top $port_x [expr {$north_row_top + 16.0}]
cut_rows_over $corner_x0 [expr {$row_y(west,3) - 16.0}] $port_x $row_y(west,3)
