# PLACEMENTS OF A PARTITION
# The top ties some inputs of a partition to another value in each placement (lane_index). Where
# both bits are equal, the timer takes the lane_number registers that load them for one signal and
# times the gates that they reach as switching together, up to 25 ps slower in lane 0 than with
# the port free. Setup is therefore repaired with each placement's value held in turn, to the
# margin given (ps). Each of these repairs times every other path as well. The test ports
# (FUNC_HELD_PORTS) are held at 0 with them, as sign-off's func mode holds them: left free, they
# hid a path of lane 0 that the flat timing read 33 ps worse. A level without tied ports skips it.
proc hold_placement { value } {
  set held {}
  foreach port [get_ports $::env(TIED_PORTS)] {
    regexp {\[(\d+)\]$} [get_full_name $port] -> bit
    set_case_analysis [expr { ($value >> $bit) & 1 }] $port
    lappend held $port
  }
  return [concat $held [hold_test_ports]]
}

# The test ports at 0, where the level names them
proc hold_test_ports { } {
  set held {}
  if { [env_var_exists_and_non_empty FUNC_HELD_PORTS] } {
    foreach port [get_ports -quiet $::env(FUNC_HELD_PORTS)] {
      set_case_analysis 0 $port
      lappend held $port
    }
  }
  return $held
}

proc repair_setup_in_placements { margin } {
  if { ![env_var_exists_and_non_empty TIED_PORTS] } {
    return
  }
  foreach value $::env(TIED_PORT_VALUES) {
    set held [hold_placement $value]
    puts "Setup repair with $::env(TIED_PORTS) held at $value and $::env(FUNC_HELD_PORTS) at 0, margin $margin"
    repair_timing_helper -setup -setup_margin $margin
    unset_case_analysis $held
  }
}

# INPUT BUFFERS OF BINDING PORTS
# In the wide-pitch lane the buffer on rst_n ended as a BUFx2, sized down by hold repair for the
# reset's hold window, and drove the long net from the pin to the reset's tree in 57 ps at SS,
# which left the reset 13.5 ps short of its 675 ps budget after routing. In the wide-pitch top hold
# repair made it a delay cell of 67 ps in front of all four lanes. The input buffer of each port in
# STRONG_PORT_BUFFERS takes STRONG_PORT_BUFFER_CELL and is kept from repair, so that hold is padded
# on the branches that need it. With RESET_TRUNK_FREE set, the net that the buffer drives takes no
# padding either, as the net from the port does not (vperm/clock_tree.tcl): in the wide-pitch top
# hold repair put a 44 ps HB2xp67 after the buffer, in front of every lane, and the reset reached
# lane 3's commit counter 4.8 ps late in flat timing at SS (route_wide_3).
# Whether a load pin is a partition's pin, or a buffer or inverter whose outputs reach one
proc reaches_partition { iterm { depth 0 } } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    return 1
  }
  if { $depth > 8 || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
    return 0
  }
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { [$load isInputSignal] && [reaches_partition $load [expr { $depth + 1 }]] } {
        return 1
      }
    }
  }
  return 0
}

proc strong_port_buffers { } {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster $::env(STRONG_PORT_BUFFER_CELL)]
  if { $strong == "NULL" } {
    error "input buffers: no cell $::env(STRONG_PORT_BUFFER_CELL)"
  }
  foreach port [get_ports $::env(STRONG_PORT_BUFFERS)] {
    set port_net [[$block findBTerm [get_full_name $port]] getNet]
    set loads [$port_net getITerms]
    if { [llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      error "input buffers: [get_full_name $port] has no input buffer of its own"
    }
    set buffer [[lindex $loads 0] getInst]
    puts "Input buffer [$buffer getName] of [get_full_name $port]: [[$buffer getMaster] getName] to [$strong getName]"
    $buffer setDoNotTouch 0
    $buffer swapMaster $strong
    $buffer setDoNotTouch 1
    if { [env_var_exists_and_non_empty RESET_TRUNK_FREE] } {
      # The top's own loads of that net, those that reach no partition, share a buffer of their
      # own first, whose net takes their padding, since a net kept from repair takes no buffer in
      # front of a load either.
      set driven [[$buffer findITerm Y] getNet]
      $driven setDoNotTouch 0
      set own_loads {}
      foreach iterm [$driven getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && ![reaches_partition $iterm] && ![string match reset_branch* [$inst getName]] } {
          set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
          if { $pin == "NULL" || $pin == "" } {
            error "input buffers: no timer pin for [$inst getName]/[[$iterm getMTerm] getName]"
          }
          lappend own_loads $pin
        }
      }
      if { $own_loads != {} } {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $own_loads -buffer_name reset_branch \
          -net_name reset_branch
        puts "[llength $own_loads] own loads of [get_full_name $port] behind a buffer of their own"
      }
      $driven setDoNotTouch 1
      puts "Net [$driven getName] after the input buffer of [get_full_name $port] kept from padding"
    }
  }
}
