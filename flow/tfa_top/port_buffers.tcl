# PORT BUFFERS
# Every port that switches meets a buffer first (sign-off's electrical
# check). The setup repair at placement may take a port's buffer out as one
# that does not pay: on run R38 it did so at cfg_req, whose net then ran from
# the port straight to an AND2. Each input port whose net reaches a cell
# other than a buffer, and each output port driven by one, gets a buffer
# again beside the port, which later repairs leave in place. Clock ports
# are left to the tree.
set port_block [ord::get_db_block]
set port_dbu [$port_block getDefUnits]
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_buffers_added 0

proc port_buffer_like {iterm} {
  set master [[$iterm getInst] getMaster]
  string match {[BH][UB]*} [$master getName]
}

foreach bterm [$port_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {$name in {clk_core scan_clk}} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $port_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $port_dbu}]]
  set tag [regsub -all {[^A-Za-z0-9_]} $name _]
  if {[$bterm getIoType] eq "INPUT"} {
    set bare {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![port_buffer_like $iterm]} {
        lappend bare [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {![llength $bare]} {
      continue
    }
    set buffer [insert_buffer -load_pins $bare -buffer_cell $port_buffer_cell -location $location \
      -buffer_name port_${tag}_buffer -net_name port_${tag}_net]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {} || [port_buffer_like $driver]} {
      continue
    }
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell \
      -location $location -buffer_name port_${tag}_buffer -net_name port_${tag}_net]
  } else {
    continue
  }
  set_dont_touch $buffer
  incr port_buffers_added
  utl::info FLW 960 "port $name: buffer [get_full_name $buffer] put back"
}
utl::info FLW 961 "$port_buffers_added port buffers put back"
