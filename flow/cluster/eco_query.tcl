# what the ECO of the register bank finds in the routed top, by query

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc master_name {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc is_buffer {iterm} {
  return [regexp {^(BUF|HB)} [master_name $iterm]]
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# the net that a buffer chain starts from
proc through_buffers {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_buffer $driver]} {
      return $net
    }
    set net [[lindex [input_iterms [$driver getInst]] 0] getNet]
  }
}

# an instance's name without the escapes of its bus brackets
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]
}

# Registers by their RTL names; synthesis adds a suffix after a dollar sign.
proc register_named {name} {
  if {![info exists ::registers_by_name]} {
    set ::registers_by_name {}
    foreach inst [$::block getInsts] {
      if {[is_register $inst]} {
        dict set ::registers_by_name [lindex [split [plain_name $inst] $] 0] $inst
      }
    }
  }
  if {![dict exists $::registers_by_name $name]} {
    error "eco: no register $name"
  }
  return [dict get $::registers_by_name $name]
}

# A register's inverted output. The bank's registers are QN-only cells, and
# the ECO's gates take the inverted levels.
proc register_qn {name} {
  return [pin_net [register_named $name] QN]
}

# The input of a gate enable's OR that is not a tap bit: the counter's keep
# level inverted, or the reset and the clear ORed.
proc counter_enable_term {index} {
  set gate [find_inst "u_regs.g_ooo\[$index\].u_ooo_gate.u_icg"]
  set or_driver [driver_iterm [pin_net $gate ENA]]
  if {$or_driver eq "" || ![regexp {^OR[2-5]} [master_name $or_driver]]} {
    error "eco: counter $index's gate enable is not driven by an OR"
  }
  set terms {}
  foreach input [input_iterms [$or_driver getInst]] {
    set net [through_buffers [$input getNet]]
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      error "eco: counter $index's gate enable reaches an undriven net"
    }
    if {[regexp {^INV} [master_name $driver]]} {
      set inner [through_buffers [[lindex [input_iterms [$driver getInst]] 0] getNet]]
      set source [driver_iterm $inner]
      if {$source ne "" && [is_register [$source getInst]]} {
        if {![string match "u_regs.ooo_tap\\\[$index\\\]*" [plain_name [$source getInst]]]} {
          error "eco: counter $index's gate enable reads [plain_name [$source getInst]]"
        }
        continue
      }
      set driver $source
    }
    if {![regexp {^(AND2|OR2)} [master_name $driver]]} {
      error "eco: counter $index's gate enable has a term from [master_name $driver]"
    }
    lappend terms [$driver getInst]
  }
  if {[llength $terms] != 1} {
    error "eco: counter $index's gate enable has [llength $terms] terms besides its taps"
  }
  return [lindex $terms 0]
}

# the register that a net copies, through buffers and inverters, if any
proc copied_register {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    if {[is_register [$driver getInst]]} {
      return [$driver getInst]
    }
    if {![is_buffer $driver] && ![regexp {^INV} [master_name $driver]]} {
      return ""
    }
    set net [[lindex [input_iterms [$driver getInst]] 0] getNet]
  }
}

# Each counter's clear as the net that the term above takes besides the
# synchronized reset: the clear inverted where the term is an AND (reset
# level and not clear), the clear itself where it is an OR (reset inverted
# or clear). Returns {net inverted} pairs.
proc counter_clears {} {
  set reset [register_named u_reset_pipe.top_rst_n]
  set clears {}
  foreach index {0 1 2 3 4 5 6 7} {
    set term [counter_enable_term $index]
    set clear {}
    foreach input [input_iterms $term] {
      if {[copied_register [$input getNet]] ne $reset} {
        lappend clear [through_buffers [$input getNet]]
      }
    }
    if {[llength $clear] != 1} {
      error "eco: [$term getName] has no single clear input besides the reset"
    }
    lappend clears [list [lindex $clear 0] [regexp {^AND} [[$term getMaster] getName]]]
  }
  return $clears
}
