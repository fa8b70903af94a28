# Settings that the make include gives every stage that repairs come first.
if {[info exists ::env(TOP_STAGE_SETTINGS)] && $::env(TOP_STAGE_SETTINGS) ne ""} {
  source $::env(TOP_STAGE_SETTINGS)
}

# BANK CLOCKS OFF THE TREE
# The tree builder balanced the bank macros against the top's registers, the
# latest sinks of clk_core, so on R34 it clocked the western macros of every
# bank at 1,070 to 1,158 ps and the eastern ones at 900 to 950 ps, where the
# partitions' flops are clocked at about 910 ps (pin 570 ps and the view's
# 300 to 375 ps inside). The late western macros cost the bank reads up to
# 166 ps of setup, and their writes took up to ten hold buffers each, which
# left them short of setup too. The macros' clock pins leave the clock net
# here, and bank_clocks.tcl clocks each bank from its partition's clock path,
# ahead of the partition's flops by the 80 ps that the partition's SDC
# budgets.
set bank_clock_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  [$inst findITerm clk] disconnect
  incr bank_clock_pins
}
utl::info FLW 960 "$bank_clock_pins bank macro clock pins left off the tree"
