# TRIAL: THE TOP'S BRANCHES CLOCKED EARLIER (timing only, not in the flow)
# On the routed top's final database and SPEF, one corner a session
# (CORNERS), the buffers named in TRIAL_BYPASS are taken out of the clock
# tree, each one's loads moved to its input net, and the timer reports the
# top's register arrival and the worst register-to-register slack by class
# before and after. The nets that change keep the SPEF of their old wires
# (the moved loads have none), so the figures are estimates of a change that
# would be routed again. Ports are left out: only paths between registers
# are read.
#
# Run in the top's flow on its final database with RUN_SCRIPT set to this
# file, CORNERS=slow or CORNERS=fast and TRIAL_BYPASS set.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {$::env(CORNERS) eq "slow"} {
  set delay max
} else {
  set delay min
}

# The top's own registers: without the partitions, the bank macros and the
# divider registers on their gate's net.
set top_core {}
set top_cfg {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in {tfa_port fakeram_256x128} || [string match u_clocking.* [get_full_name $cell]]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk_cfg" in $clocks} {
    lappend top_cfg $pin
  } elseif {"clk_core" in $clocks} {
    lappend top_core $pin
  }
}
set partitions [get_cells u_port?]
set top_regs [get_cells -of_objects [concat $top_core $top_cfg]]

proc arrival {tag name pins} {
  set times [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set n [llength $times]
  set over 0
  foreach time $times {
    if {$time > 966.3} {
      incr over
    }
  }
  puts [format "TRIAL %-6s %-8s registers %5d late min %6.1f mean %6.1f max %6.1f, over 966.3 ps: %d" $tag $name $n \
    [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / $n}] [lindex $times end] $over]
}

proc worst {tag name args} {
  global delay
  set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 20000 -endpoint_path_count 1 -slack_max 100]
  set worst ""
  set under 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr under
    }
  }
  if {$worst eq ""} {
    puts [format "TRIAL %-6s %-26s %s: no path under 100 ps" $tag $name $delay]
  } else {
    puts [format "TRIAL %-6s %-26s %s: worst %7.1f, %d endpoints under 0" $tag $name $delay $worst $under]
  }
}

proc report {tag} {
  global top_core top_cfg partitions top_regs
  arrival $tag clk_core $top_core
  arrival $tag clk_cfg $top_cfg
  worst $tag "partitions to top" -from $partitions -to $top_regs
  worst $tag "top to partitions" -from $top_regs -to $partitions
  worst $tag "top to top" -from $top_regs -to $top_regs
  worst $tag "clk_cfg to clk_core, top" -from [get_clocks clk_cfg] -to [get_cells -of_objects $top_core]
  worst $tag "clk_core to clk_cfg, top" -from [get_clocks clk_core] -to [get_cells -of_objects $top_cfg]
  worst $tag "all registers" -to [all_registers]
}

report before
foreach name $::env(TRIAL_BYPASS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no buffer $name"
  }
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  $inst setDoNotTouch 0
  $in setDoNotTouch 0
  $out setDoNotTouch 0
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $in
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
}
report after
