proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# the input pins on a net, as timing pins, but those of the given instances
proc input_pins {net {except {}}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $except} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc clock_input {inst} {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    return $clock
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

# cells from the clock port up to and with the instance
proc clock_depth {inst} {
  set depth 1
  while {1} {
    set driver [net_driver [[clock_input $inst] getNet]]
    if {$driver eq "NULL"} {
      error "the clock of [$inst getName] has no driver"
    }
    if {[string match *dbBTerm $driver]} {
      return $depth
    }
    incr depth
    set inst [$driver getInst]
  }
}

proc late_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# the slice gates, each found back from its slice's clock pin through the
# trunk's buffers
proc slice_gates {} {
  set gates {}
  foreach inst [slice_instances] {
    set net [[$inst findITerm clk] getNet]
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
        error "[$inst getName]/clk has no gate"
      }
      set cell [$driver getInst]
      if {[string match ICG* [[$cell getMaster] getName]]} {
        break
      }
      if {![string match BUF* [[$cell getMaster] getName]]} {
        error "[$inst getName]/clk is driven through [$cell getName], not by a gate of the bank"
      }
      set net [[clock_input $cell] getNet]
    }
    if {![string match u_gate_bank.* [$cell getName]]} {
      error "the gate of [$inst getName] is [$cell getName], outside the gate bank"
    }
    lappend gates $cell
  }
  return $gates
}

# the top's own registers on a clock, as {instance late_arrival}
proc register_arrivals {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend found [list $inst [get_property $pin arrival_max_rise]]
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The slice's insertion delay as its timing view gives it, at the slew that
# reaches its clock pin: a single value, or a table over the input slew.
proc slice_insertion {lib slew} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set pattern {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)}
  if {![regexp $pattern $text -> template index values]} {
    error "$lib gives no max_clock_tree_path on its clock pin"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set template_pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)} $template]
  if {$index eq "" && ![regexp $template_pattern $text -> index]} {
    error "$lib has no template $template"
  }
  set index [split $index ,]
  for {set at 1} {$at < [llength $index] - 1 && $slew > [lindex $index $at]} {incr at} {}
  set x0 [lindex $index $at-1]
  set x1 [lindex $index $at]
  set y0 [lindex $values $at-1]
  set y1 [lindex $values $at]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# late arrival of the rising clk edge at a pin, at one corner
proc corner_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r \S+:(\S+)} $text -> late]} {
    error "no arrival of clk at [get_full_name $pin] at $corner"
  }
  return $late
}

# the tap that clocks a register, found back along its clock through the
# leaf tree, its gate and the pads
proc clock_tap {inst} {
  while {1} {
    set driver [net_driver [[clock_input $inst] getNet]]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
      return none
    }
    set inst [$driver getInst]
    if {[regexp {^(.*)_clock_tap_0$} [$inst getName] -> region]} {
      return $region
    }
    if {[$inst getName] eq "gate_bank_enable_clock_0"} {
      return enables
    }
  }
}
