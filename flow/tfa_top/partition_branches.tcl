# PARTITION BRANCHES
# The tree builder feeds each pair of partitions' clk_core pins through one
# BUFx4 that drives about 120 um of wire to the next BUFx12f of the branch
# (clkbuf_6_1_0 and clkbuf_6_2_0 of R52's tree), where every other stage of
# the path from the root is a BUFx12f or larger. That stage took 78 to 93 ps
# on placement wires, about 30 ps more than its neighbours, and the
# partitions' registers came up to 987.6 ps after the clk_core pin (R52, flat
# timing). Each buffer weaker than a BUFx12f on the path from the root to a
# partition's clk_core pin becomes a BUFx12f of its flavour (a trial on R52's
# tree database: the pins 28 to 37 ps earlier; a BUFx16f or BUFx24 there
# loads the stage above it more and gains less). This runs before the bank
# and gate clock steps, which then set the bank macros and the top's gates
# against the partitions' new arrival.
#
# Sourced by post_cts.tcl once the SDC is read again.

set branch_block [ord::get_db_block]
set branch_sized 0
foreach port_inst [get_cells -filter "ref_name == tfa_port" *] {
  set net [[[$branch_block findInst [get_full_name $port_inst]] findITerm clk_core] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUFx(\d+)[a-z]*_ASAP7_75t_([LRS]L?)$} [[$driver getMaster] getName] -> strength flavour]} {
      break
    }
    if {$strength < 12} {
      set master BUFx12f_ASAP7_75t_$flavour
      set old [[$driver getMaster] getName]
      replace_cell [get_cells [$driver getName]] $master
      utl::info FLW 930 "partition branch: [$driver getName] from $old to $master"
      incr branch_sized
    }
    set net [[$driver findITerm A] getNet]
  }
}
estimate_parasitics -placement
foreach port_inst [get_cells -filter "ref_name == tfa_port" *] {
  utl::info FLW 931 [format "partition branch: %s/clk_core at %.1f ps at the slow corner" [get_full_name $port_inst] \
    [get_property [get_pins [get_full_name $port_inst]/clk_core] arrival_max_rise]]
}
utl::info FLW 932 "partition branch: $branch_sized buffers sized"
