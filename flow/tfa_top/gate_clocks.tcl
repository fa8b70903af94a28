# GATE CLOCKS
# The top's registers hang behind the two gates of tfa_clocking: clk_top
# behind the core gate and clk_cfg behind the divider gate, which also feeds
# the partitions' clk_cfg pins. The tree builder balanced the gates' branches
# against the partitions' clk_core pins coarsely: on R48 it clocked the top's
# registers about 125 ps after the partitions' clk_core registers, and the
# partitions' clk_cfg registers about 118 ps after them. Here each gate's
# clock pin gets a buffer of its own beside it, fed from the net of its clock
# path that comes early enough, and delay buffers in front until the
# registers behind the gate stand, on the mean at the slow corner, where the
# partitions' clk_core registers stand (each clk_core pin plus the view's
# mean clk_core tree from the latency file beside the view). For the divider
# gate the mean of two groups counts: the top's clk_cfg registers and the
# partitions' clk_cfg registers (pin plus the view's clk_cfg tree). The
# divider registers share the divider gate's clock pin net and move with it.
#
# Sourced by post_cts.tcl after bank_clocks.tcl, whose procedures it uses.

set view_latency [file rootname $view_lib].latency
set handle [open $view_latency]
set partition_tree {}
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 6} {
    dict set partition_tree [lindex $line 0] [lindex $line 3]
  }
}
close $handle
foreach clock {clk_core clk_cfg} {
  if {![dict exists $partition_tree $clock]} {
    utl::error FLW 990 "$view_latency gives no $clock latency"
  }
}

# A net whose last load has gone takes its buffer with it, back to the tree.
proc prune_clock_net {block net} {
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set gate_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set gate_delay_buffer BUFx4_ASAP7_75t_L
set divider_patterns {u_clocking.divide_count* u_clocking.divide_hold* u_clocking.sync_divider*}

proc late_mean {pins} {
  if {![llength $pins]} {
    utl::error FLW 991 "no clock pins to take a mean of"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The top's own register clock pins of a clock, without the partitions, the
# bank macros and the divider registers.
proc top_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in {tfa_port fakeram_256x128}} {
      continue
    }
    set name [get_full_name $cell]
    if {[string match u_clocking.divide_* $name] || [string match u_clocking.sync_divider* $name]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc partitions_mean {term tree} {
  set sum 0.0
  set ports [get_cells -filter "ref_name == tfa_port" *]
  foreach port $ports {
    set sum [expr {$sum + [get_property [get_pins [get_full_name $port]/$term] arrival_max_rise] + $tree}]
  }
  return [expr {$sum / [llength $ports]}]
}

proc gate_shifts {} {
  upvar partition_tree partition_tree
  set core_target [partitions_mean clk_core [dict get $partition_tree clk_core]]
  set top_core [late_mean [top_register_pins clk_core]]
  set top_cfg [late_mean [top_register_pins clk_cfg]]
  set port_cfg [partitions_mean clk_cfg [dict get $partition_tree clk_cfg]]
  return [dict create target $core_target top_core $top_core top_cfg $top_cfg port_cfg $port_cfg \
    u_clocking.u_core_gate.u_icg [expr {$core_target - $top_core}] \
    u_clocking.u_cfg_gate.u_icg [expr {$core_target - ($top_cfg + $port_cfg) / 2.0}]]
}

set shifts [gate_shifts]
utl::info FLW 992 [format "gate clocks before: partitions' clk_core registers %.1f ps, top's clk_core %.1f, top's clk_cfg %.1f, partitions' clk_cfg %.1f" \
  [dict get $shifts target] [dict get $shifts top_core] [dict get $shifts top_cfg] [dict get $shifts port_cfg]]

set gate_groups {}
foreach gate_name {u_clocking.u_core_gate.u_icg u_clocking.u_cfg_gate.u_icg} {
  set gate [$block findInst $gate_name]
  set gate_iterm [$gate findITerm CLK]
  set gate_pin [get_pins $gate_name/CLK]
  set target [expr {[get_property $gate_pin arrival_max_rise] + [dict get $shifts $gate_name]}]
  lassign [$gate getLocation] gx gy
  # The feed: the latest net of the gate's clock path whose driver comes
  # early enough for the wire to the gate (about 35 ps each 100 um) and the
  # gate's own buffer (40 ps).
  set feed ""
  foreach step [clock_path $gate_iterm] {
    lassign $step net driver
    lassign [$driver getLocation] dx dy
    set arrival [get_property [get_pins "[$driver getName]/Y"] arrival_max_rise]
    set distance [expr {abs($dx - $gx) + abs($dy - $gy)}]
    if {$arrival + 0.35 * $distance / $dbu + 40.0 <= $target} {
      set feed $net
      set feed_xy [list $dx $dy]
      break
    }
  }
  if {$feed eq ""} {
    utl::error FLW 993 [format "no net of the clock path of %s comes before %.1f ps" $gate_name $target]
  }
  # The gate and the divider registers on its net move to the new buffer.
  set old_net [$gate_iterm getNet]
  set loads [list $gate_iterm]
  foreach iterm [$old_net getITerms] {
    set name [[$iterm getInst] getName]
    foreach pattern $divider_patterns {
      if {[string match $pattern $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend loads $iterm
      }
    }
  }
  set short [string map {u_clocking. "" .u_icg ""} $gate_name]
  set buffer [clock_buffer $block $gate_buffer ${short}_clock [expr {$gx - round(4 * $dbu)}] $gy $feed]
  # The gate is held by clock_root.tcl; it lets go for the new connection.
  $gate setDoNotTouch 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  $gate setDoNotTouch 1
  prune_clock_net $block $old_net
  utl::info FLW 994 [format "%s: %d pins fed from %s, target %.1f ps" $gate_name [llength $loads] [$feed getName] $target]
  dict set gate_groups $gate_name [dict create buffer $buffer pin $gate_pin target $target x $gx y $gy feed_xy $feed_xy added 0]
}

# Repeaters every 100 um on a long feed, as for the bank clocks.
dict for {gate_name group} $gate_groups {
  lassign [dict get $group feed_xy] dx dy
  set x [expr {[dict get $group x] - round(4 * $dbu)}]
  set y [dict get $group y]
  set load [[dict get $group buffer] findITerm A]
  set short [string map {u_clocking. "" .u_icg ""} $gate_name]
  while {abs($x - $dx) + abs($y - $dy) > $hop} {
    set step $hop
    if {$y != $dy} {
      set move [expr {min($step, abs($dy - $y))}]
      set y [expr {$y + ($dy > $y ? $move : -$move)}]
      set step [expr {$step - $move}]
    }
    if {$step > 0} {
      set x [expr {$x + ($dx > $x ? min($step, $dx - $x) : -min($step, $x - $dx))}]
    }
    set load_pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    set repeater [insert_buffer -load_pins $load_pin -buffer_cell [$gate_buffer getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${short}_feed -net_name ${short}_feed_net]
    set load [[$block findInst [get_full_name $repeater]] findITerm A]
  }
}
global_connect
estimate_parasitics -placement

# Delay buffers go after each gate's buffer, one a round, until the gate's
# clock pin stands within 15 ps of its target.
for {set round 0} {$round < 24} {incr round} {
  set busy 0
  dict for {gate_name group} $gate_groups {
    set arrival [get_property [dict get $group pin] arrival_max_rise]
    if {[dict get $group target] - $arrival < 15.0} {
      continue
    }
    set short [string map {u_clocking. "" .u_icg ""} $gate_name]
    set net [[[dict get $group buffer] findITerm Y] getNet]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $gate_delay_buffer \
      -location [list [expr {([dict get $group x] - round(6 * $dbu)) / double($dbu)}] [expr {[dict get $group y] / double($dbu)}]] \
      -buffer_name ${short}_delay -net_name ${short}_delay_net
    dict set gate_groups $gate_name added [expr {[dict get $group added] + 1}]
    set busy 1
  }
  if {!$busy} {
    break
  }
  global_connect
  estimate_parasitics -placement
}

foreach inst [$block getInsts] {
  if {[regexp {^(core|cfg)_gate_(clock|feed|delay)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set shifts [gate_shifts]
dict for {gate_name group} $gate_groups {
  utl::info FLW 995 [format "%s: %d delay buffers, clock pin at %.1f ps, target %.1f ps" $gate_name \
    [dict get $group added] [get_property [dict get $group pin] arrival_max_rise] [dict get $group target]]
}
utl::info FLW 996 [format "gate clocks after: partitions' clk_core registers %.1f ps, top's clk_core %.1f, top's clk_cfg %.1f, partitions' clk_cfg %.1f" \
  [dict get $shifts target] [dict get $shifts top_core] [dict get $shifts top_cfg] [dict get $shifts port_cfg]]
