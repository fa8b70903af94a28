# ECO ON THE ROUTED TOP
# Three edits follow the repair on routed wires, and the nets they touch are
# routed again.
#
# The hold repair at global route times the top's register tree on estimated
# clock wires, which on R42 put the top's registers up to 95 ps later at the
# fast corner than routing did. Paths from the partitions into the top's
# registers then got up to eleven hold buffers each, kept over 200 ps of hold
# slack once routed, and missed setup by up to 80 ps
# (u_port1/adm_fifo_free[13] to u_admission.fifo_return[29]). On the
# extracted wires, the hold buffers of each path that misses setup are taken
# out while hold keeps a margin, as many as the path needs.
#
# The buffers that the placement step put back at output ports are held from
# sizing. On R42 the BUFx2 at 16 MAC outputs spent up to 59 ps on the port's
# 10 fF, and those outputs missed setup by up to 92 ps where the others missed
# by 60 ps, so each becomes a BUFx4f. Done at placement (R43a), this changed
# the whole placement and cost the parser's route lookup 65 ps.
set eco_block [ord::get_db_block]
set eco_hold_margin 40.0
set eco_buffer_fast_delay 30.0
set eco_setup_margin 20.0
set eco_output_buffer BUFx4f_ASAP7_75t_L

# The extracted wires reach the timer only through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set eco_spef $::env(RESULTS_DIR)/5_routed_eco.spef
write_spef $eco_spef
read_spef $eco_spef

# HOLD BUFFERS ON FAILING PATHS
set eco_nets {}
set eco_trim [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set need [expr {$eco_setup_margin - [get_property $path slack]}]
  set buffers {}
  set last_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      if {[string match hold* [get_full_name $cell]]} {
        lappend buffers [list [get_full_name $cell] [get_property $pin slack_min] [expr {$arrival - $last_arrival}]]
      }
    }
    set last_arrival $arrival
  }

  # Buffers already taken out on this path count against its hold.
  set taken 0
  foreach buffer $buffers {
    if {[dict exists $eco_trim [lindex $buffer 0]]} {
      incr taken
      set need [expr {$need - [lindex $buffer 2]}]
    }
  }
  foreach buffer [lsort -real -decreasing -index 1 $buffers] {
    lassign $buffer name hold_slack delay
    if {$need <= 0} {
      break
    }
    if {[dict exists $eco_trim $name]} {
      continue
    }
    if {$hold_slack - $eco_buffer_fast_delay * ($taken + 1) < $eco_hold_margin} {
      continue
    }
    dict set eco_trim $name 1
    incr taken
    set need [expr {$need - $delay}]
  }
}

# OUTPUT PORT BUFFERS
set eco_resized {}
foreach inst [$eco_block getInsts] {
  if {![string match port_*_buffer* [$inst getName]] || [[$inst getMaster] getName] eq $eco_output_buffer} {
    continue
  }
  if {[llength [[[$inst findITerm Y] getNet] getBTerms]]} {
    lappend eco_resized $inst
  }
}

# EDITS
set eco_names [dict keys $eco_trim]
utl::info FLW 970 "routed ECO: [llength $eco_names] hold buffers out, [llength $eco_resized] output port buffers to $eco_output_buffer"
foreach name $eco_names {
  set inst [$eco_block findInst $name]
  lappend eco_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
}
foreach inst $eco_resized {
  lappend eco_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
}
global_route -start_incremental
if {[llength $eco_names]} {
  remove_buffers {*}$eco_names
}
foreach inst $eco_resized {
  set cell [get_cells [$inst getName]]
  unset_dont_touch $cell
  replace_cell $cell $eco_output_buffer
  set_dont_touch $cell
}

# HOLD AT THE BANK MACROS
# The bank stage clocks each bank's macros to a target on the tree's
# estimated wires. Routed, a bank's clock can come later (R45: bank 1 west
# about 10 ps past its target at SS), and the macros' write inputs from the
# partition then miss hold at the fast corner, by up to 14.9 ps on R45. Each
# macro input under the margin, with setup to spare, gets a buffer before
# it, and a second where one is not enough. Sign-off's extraction read four
# inputs left at 3.7 ps here 4.3 ps worse (R46), so the margin is 10 ps.
set eco_bank_margin 10.0
set eco_bank_setup 100.0
set eco_bank_cell BUFx2_ASAP7_75t_R
set eco_added {}
for {set round 0} {$round < 2} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $eco_bank_margin] {
    set pin [get_property $path endpoint]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"
        && [get_property $pin slack_max] > $eco_bank_setup} {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lappend eco_nets [[$iterm getNet] getName]
    insert_buffer -buffer_cell $eco_bank_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [$other getInst]
      }
    }
    lappend eco_added $buffer
    lappend eco_nets [[[$buffer findITerm Y] getNet] getName] [[[$buffer findITerm A] getNet] getName]
  }
}
utl::info FLW 974 "routed ECO: [llength $eco_added] hold buffers at bank macro inputs"

# TREE ALIGN
source $::env(TOP_FLOW_DIR)/tree_align.tcl

# USEFUL SKEW
source $::env(TOP_FLOW_DIR)/useful_skew.tcl

# Only the resized and added buffers move in legalization.
set eco_locked {}
set eco_moving [concat $eco_resized $eco_added]
foreach inst [$eco_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_moving $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend eco_locked $inst
  }
}
detailed_placement
foreach inst $eco_locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
foreach name [lsort -unique $eco_nets] {
  set net [$eco_block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# ELECTRICAL LIMITS
source $::env(TOP_FLOW_DIR)/electrical_eco.tcl
