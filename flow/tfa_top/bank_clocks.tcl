# BANK CLOCKS
# pre_cts.tcl left the bank macros off the tree. The macros of a bank on one
# side of its partition get a trunk buffer among them and a leaf buffer at
# each macro's clock pin (on the side of the macro that the pin faces). The
# trunk is fed from the point of the partition's own clk_core path (its pin
# or a buffer of the tree ahead of it) that lies nearest the macros and
# comes early enough, long feeds get repeaters, and delay buffers go after
# the trunk until the macros' mean arrival at the slow corner stands the
# lead that the partition's SDC budgets (80 ps) ahead of the partition's
# flops. Those are clocked the view's clock tree path after the pin (the
# mean of its least and most, at the smallest slew).
#
# R35 fed every trunk from the partition's pin, on its east edge, and placed
# the trunks there: the western trunks then drove 300 um of wire round the
# partition, and the routed macros read 645 ps of slew at their leaves and
# came up to 240 ps later than the estimate on placement wires had them.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_lead 80.0
set trunk_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set leaf_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set delay_buffer BUFx4_ASAP7_75t_L
set leaf_offset [expr {round(1.0 * $dbu)}]

proc view_clock_tree_path {lib pin} {
  set f [open $lib]
  set text [read $f]
  close $f
  set at [string first "pin(\"$pin\")" $text]
  if {$at < 0} {
    utl::error FLW 961 "no pin $pin in $lib"
  }
  set next [string first "pin(" $text [expr {$at + 4}]]
  if {$next < 0} {
    set next [string length $text]
  }
  set sum 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set k [string first "timing_type : $kind;" $text $at]
    if {$k < 0 || $k > $next || ![regexp -start $k {values\("([0-9.]+)} $text -> first]} {
      utl::error FLW 962 "no $kind for $pin in $lib"
    }
    set sum [expr {$sum + $first}]
  }
  return [expr {$sum / 2.0}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The output net takes the buffer's name with _net, since a netlist may not
# give a net and a cell one name (R37's did, and sign-off's reader refused it).
proc clock_buffer {block master name x y input} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $inst
}

# The nets of a clock pin's path back to the root, with their drivers:
# the pin's own net first, then the input net of each buffer ahead of it.
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      break
    }
    lappend path [list $net $inst]
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $path
}

set view_lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *tfa_port_slow.lib]
if {$view_lib eq ""} {
  utl::error FLW 963 "the partition's slow view is not among the slow libraries"
}
set tree_path [view_clock_tree_path $view_lib clk_core]
estimate_parasitics -placement
set groups {}
set leaves 0
foreach port [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "tfa_port" ? [$inst getName] : [continue]}}]] {
  set b [string range $port end end]
  set port_inst [$block findInst $port]
  set port_iterm [$port_inst findITerm clk_core]
  set pin [get_pins $port/clk_core]
  set target [expr {[get_property $pin arrival_max_rise] + $tree_path - $bank_lead}]
  set sides {}
  foreach cell [get_cells u_bank${b}.g_macro*.u_sram.u_macro] {
    set inst [$block findInst [get_full_name $cell]]
    set side [expr {[[$inst getBBox] xMax] < [[$port_inst getBBox] xMin] ? "west" : "east"}]
    dict lappend sides $side [list $inst [get_pins [get_full_name $cell]/clk]]
  }
  if {![llength $sides]} {
    utl::error FLW 965 "no bank macros for $port"
  }
  set path [clock_path $port_iterm]
  dict for {side macros} $sides {
    # leaf places, and the trunk at their centre
    set places {}
    foreach macro $macros {
      set inst [lindex $macro 0]
      set box [$inst getBBox]
      lassign [[$inst findITerm clk] getAvgXY] ok x y
      if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $leaf_offset}]
      } else {
        set x [expr {[$box xMax] + $leaf_offset}]
      }
      lappend places [list $x $y]
    }
    set cx [expr {round([tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / double([llength $places]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / double([llength $places]))}]
    # The feed: the nearest net of the path on the macros' side of the
    # partition (a feed across the partition would want repeaters where no
    # row is) that comes early enough for the repeaters of its wire (about
    # 35 ps each 100 um) and the trunk and leaf (60 ps).
    set feed ""
    set best 0
    foreach step $path {
      lassign $step net driver
      lassign [$driver getLocation] dx dy
      if {($side eq "west" && $dx > [[$port_inst getBBox] xMin]) || ($side eq "east" && $dx < [[$port_inst getBBox] xMax])} {
        continue
      }
      set arrival [get_property [get_pins "[$driver getName]/Y"] arrival_max_rise]
      set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
      if {$arrival + 0.35 * $distance / $dbu + 60.0 > $target} {
        continue
      }
      if {$feed eq "" || $distance < $best} {
        set feed $net
        set best $distance
        set feed_xy [list $dx $dy]
      }
    }
    if {$feed eq ""} {
      utl::error FLW 967 "no net of the clock path of $port can feed the bank's $side macros"
    }
    set trunk [clock_buffer $block $trunk_buffer bank${b}_clock_${side}_trunk $cx $cy $feed]
    set trunk_net [[$trunk findITerm Y] getNet]
    foreach macro $macros place $places {
      set leaf [clock_buffer $block $leaf_buffer bank${b}_clock_leaf_[incr leaves] {*}$place $trunk_net]
      [[lindex $macro 0] findITerm clk] connect [[$leaf findITerm Y] getNet]
    }
    utl::info FLW 966 [format "bank %s %s: fed from %s, %.0f um from the macros' centre" $b $side [$feed getName] [expr {$best / double($dbu)}]]
    dict set groups "$b $side" [dict create pin $pin target $target trunk $trunk x $cx y $cy feed_xy $feed_xy \
      pins [lmap macro $macros {lindex $macro 1}] added 0 done 0]
  }
}
# A feed's wire gets a repeater every 100 um, from the trunk back towards
# the feed's driver, first along y from the trunk and then along x.
set hop [expr {100 * $dbu}]
set repeaters 0
dict for {key group} $groups {
  lassign $key b side
  lassign [dict get $group feed_xy] dx dy
  set x [dict get $group x]
  set y [dict get $group y]
  set load [[dict get $group trunk] findITerm A]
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
    set repeater [insert_buffer -load_pins $load_pin -buffer_cell [$trunk_buffer getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name bank${b}_clock_${side}_feed -net_name bank${b}_clock_${side}_feed_net]
    set load [[$block findInst [get_full_name $repeater]] findITerm A]
    incr repeaters
  }
}
utl::info FLW 968 "$repeaters repeaters on the feeds of the bank clocks"
global_connect
estimate_parasitics -placement

# Delay buffers go after a side's trunk, one a round, until its macros stand
# within 15 ps (about half a buffer) of the target.
for {set round 0} {$round < 24} {incr round} {
  set busy 0
  dict for {key group} $groups {
    if {[dict get $group done]} {
      continue
    }
    set target [expr {[get_property [dict get $group pin] arrival_max_rise] + $tree_path - $bank_lead}]
    dict set groups $key target $target
    if {$target - [mean_arrival [dict get $group pins]] < 15.0} {
      dict set groups $key done 1
      continue
    }
    lassign $key b side
    set net [[[dict get $group trunk] findITerm Y] getNet]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $delay_buffer \
      -location [list [expr {[dict get $group x] / double($dbu)}] [expr {[dict get $group y] / double($dbu)}]] \
      -buffer_name bank${b}_clock_${side}_delay -net_name bank${b}_clock_${side}_delay_net
    dict set groups $key added [expr {[dict get $group added] + 1}]
    set busy 1
  }
  if {!$busy} {
    break
  }
  global_connect
  estimate_parasitics -placement
}

# The banks' buffers are kept out of the repairs that follow.
foreach inst [$block getInsts] {
  if {[string match "bank?_clock_*" [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
dict for {key group} $groups {
  set arrivals [lmap pin [dict get $group pins] {get_property $pin arrival_max_rise}]
  set slews [lmap pin [dict get $group pins] {get_property $pin slew_max_rise}]
  set pin_arrival [get_property [dict get $group pin] arrival_max_rise]
  utl::info FLW 964 [format "bank %s %s: %d delay buffers, macros at %.1f to %.1f ps (slew up to %.1f ps), target %.1f ps (pin %.1f ps, view %.1f ps inside, lead %.0f ps)" \
    {*}$key [dict get $group added] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [tcl::mathfunc::max {*}$slews] [dict get $group target] $pin_arrival $tree_path $bank_lead]
}
