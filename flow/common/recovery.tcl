
proc register_inst {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc clock_network_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc logic_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# ports held by case analysis, such as the scan enable, and the rest
proc held_port {bterm} {
  set port_pin [sta::get_port_pin [get_ports [$bterm getName]]]
  expr {[sta::pin_case_logic_value $port_pin] ne "X"}
}

# cells that a walk from the given nets reaches, up to the first registers
# and macros, which are included with ends set
proc cells_from_nets {nets direction ends} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[register_inst $inst]} {
        if {$ends} {
          dict set found [$inst getName] 1
        }
        continue
      }
      dict set found [$inst getName] 1
      foreach next [$inst getITerms] {
        set onward [expr {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]}]
        if {$onward && [$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $found
}

# Cells on a path from an input or to an output port, the registers at the
# far end included. With held set, the cells between the ports under case
# analysis and the registers instead: a session in one mode times no path
# and no slew there, while sign-off checks their slews in every mode. The
# clock ports are left out, since their network is never changed.
proc port_path_insts {{held 0}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set forward {}
  set backward {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL" || [held_port $bterm] != $held} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  set ends [expr {!$held}]
  return [dict merge [cells_from_nets $forward forward $ends] [cells_from_nets $backward backward $ends]]
}

# Cells on a path from or to a pin of a hardened block, the registers at the
# far end included.
proc block_path_insts {} {
  set forward {}
  set backward {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}
          || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend forward $net
      } elseif {[$iterm isInputSignal]} {
        lappend backward $net
      }
    }
  }
  return [dict merge [cells_from_nets $forward forward 1] [cells_from_nets $backward backward 1]]
}

# The cell's own pins, the outputs that drive its inputs, and the outputs of
# the cells that it drives, whose output slew is the worst over all their
# inputs and so reaches paths that do not pass through the cell.
proc guarded_pins {cell} {
  set pins [get_pins -of_objects $cell]
  set guarded $pins
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend guarded {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    } else {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend guarded {*}[get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      }
    }
  }
  return $guarded
}

proc worst_pin_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
          + [sta::max_fanout_violation_count]}
}

# Tries each master in turn and keeps the first that holds the margin, and
# every slice pin that the cell reaches its limit.
# Returns the master kept, or "" with the cell as it was.
proc try_masters {cell masters margin} {
  set original [get_property $cell ref_name]
  set pins [guarded_pins $cell]
  set limits [limit_violations]
  set slice_pins [slice_pins_of [get_full_name $cell]]
  foreach master $masters {
    replace_cell $cell $master
    if {[worst_pin_slack $pins] >= $margin && [limit_violations] <= $limits && [slice_pins_held $slice_pins]} {
      return $master
    }
  }
  replace_cell $cell $original
  return ""
}

proc cells_by_slack {names} {
  set ranked {}
  foreach name $names {
    set cell [get_cells $name]
    lappend ranked [list $name [worst_pin_slack [get_pins -of_objects $cell]]]
  }
  return [lsort -real -decreasing -index 1 $ranked]
}

# family of a kit cell: function, drive and threshold
proc cell_family {master} {
  if {[regexp {^(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(R|L|SL)$} $master -> function whole fraction fast vt]} {
    set drive [expr {$whole + ($fraction eq "" ? 0.0 : "0.[string range $fraction 1 end]")}]
    return [list $function $drive $vt]
  }
  return {}
}

proc barred_master {master} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# smaller drives of each master's function and threshold, smallest first
proc smaller_masters {master} {
  lassign [cell_family $master] function drive vt
  if {$function eq ""} {
    return {}
  }
  set smaller {}
  foreach lib_cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    lassign [cell_family $name] other_function other_drive
    if {$other_function eq $function && $other_drive < $drive && ![barred_master $name]} {
      lappend smaller [list $name $other_drive]
    }
  }
  return [lmap entry [lsort -real -index 1 [lsort -unique -index 0 $smaller]] {lindex $entry 0}]
}

# worst setup slack at each endpoint
proc setup_ends {} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

# Changes are taken back, worst path first, until every path keeps the
# margin: those of the cells on the path and of the cells that drive any of
# their inputs.
proc restore_margin {changed margin} {
  set restored 0
  while {[worst_slack -max] < $margin} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
    set names {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] == 0} {
        continue
      }
      lappend names [get_full_name $cell]
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {[llength $net]} {
          foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend names [get_full_name [get_cells -of_objects $driver]]
          }
        }
      }
    }
    set found 0
    foreach name [lsort -unique $names] {
      if {[dict exists $changed $name]} {
        replace_cell [get_cells $name] [dict get $changed $name]
        dict unset changed $name
        incr found
      }
    }
    if {$found == 0} {
      report_checks -path_delay max -fields {slew cap input_pins} -digits 2
      error [format "setup %.1f ps is under the margin on a path with no changed cell" [worst_slack -max]]
    }
    incr restored $found
  }
  return [list $changed $restored]
}

# Slice pins timed against the slice's budgets
# Each slice pin's figure is what the top delivers there in the slice's
# frame (specification, Slice budgets): the pin's budget plus the slice's
# own setup slack through it, from the frame file of the slice's build, less
# the top's slack through the pin on the slice's timing view. The frame file
# gives the register that the budgets count from and its arrivals too.
proc read_slice_frame {file} {
  set channel [open $file]
  set frame [dict create budgets {}]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      reference {
        if {[lindex $fields 1] ne "late_ps"} {
          dict set frame reference [lrange $fields 1 end]
        }
      }
      port {}
      default {
        lassign $fields port direction max_ps min_ps slack_ps
        if {$slack_ps ne "untimed"} {
          dict set frame budgets $port [list $direction $max_ps $slack_ps]
        }
      }
    }
  }
  close $channel
  if {![dict exists $frame reference]} {
    error "$file gives no reference register"
  }
  if {![dict size [dict get $frame budgets]]} {
    error "$file gives no timed port"
  }
  return $frame
}

# the top's figure at a slice pin, or "" where no path is timed through it
proc slice_pin_figure {entry} {
  lassign $entry pin budget own
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e20} {
    return ""
  }
  return [expr {$budget + $own - $slack}]
}

# Every timed pin of every slice copy with its limit, its budget less the
# margin, and the cells on its paths up to the first registers: a map from
# each cell to the pins that it reaches.
proc slice_pins {margin} {
  set ::slice_pin_entries {}
  set ::slice_pin_limits {}
  set ::slice_pin_cells {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set port [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || ![dict exists [dict get $::slice_frame budgets] $port]} {
        continue
      }
      lassign [dict get $::slice_frame budgets $port] direction budget own
      set pin [get_pins "[$inst getName]/$port"]
      set name [get_full_name $pin]
      set entry [list $pin $budget $own]
      if {[slice_pin_figure $entry] eq ""} {
        continue
      }
      dict set ::slice_pin_entries $name $entry
      dict set ::slice_pin_limits $name [expr {$budget - $margin}]
      set cone [expr {$direction eq "input" ? [cells_from_nets [list $net] backward 1] : [cells_from_nets [list $net] forward 1]}]
      foreach cell [dict keys $cone] {
        dict lappend ::slice_pin_cells $cell $name
      }
    }
  }
  set ::slice_pin_start [slice_pin_figures [dict keys $::slice_pin_entries]]
  return [dict size $::slice_pin_entries]
}

proc slice_pin_figures {names} {
  set figures {}
  foreach name $names {
    dict set figures $name [slice_pin_figure [dict get $::slice_pin_entries $name]]
  }
  return $figures
}

# A pin holds where its figure keeps its limit, or, past it, is no later
# than before the recovery.
proc slice_pins_held {names} {
  foreach name $names {
    set figure [slice_pin_figure [dict get $::slice_pin_entries $name]]
    set bound [expr {max([dict get $::slice_pin_limits $name], [dict get $::slice_pin_start $name])}]
    if {$figure eq "" || $figure > $bound + 1e-3} {
      return 0
    }
  }
  return 1
}

proc slice_pins_of {cell_name} {
  if {![info exists ::slice_pin_cells] || ![dict exists $::slice_pin_cells $cell_name]} {
    return {}
  }
  return [lsort -unique [dict get $::slice_pin_cells $cell_name]]
}

# Changes are taken back on the paths of every pin that no longer holds.
proc restore_slice_pins {changed} {
  set restored 0
  if {![info exists ::slice_pin_entries]} {
    return [list $changed 0 0]
  }
  set failing {}
  dict for {name -} $::slice_pin_entries {
    if {![slice_pins_held [list $name]]} {
      lappend failing $name
    }
  }
  foreach name $failing {
    dict for {cell pins} $::slice_pin_cells {
      if {$name in $pins && [dict exists $changed $cell]} {
        replace_cell [get_cells $cell] [dict get $changed $cell]
        dict unset changed $cell
        incr restored
      }
    }
  }
  set left 0
  dict for {name -} $::slice_pin_entries {
    if {![slice_pins_held [list $name]]} {
      incr left
    }
  }
  return [list $changed $restored $left]
}

proc write_slice_pins {file} {
  set channel [open $file w]
  puts $channel "pin\tlimit_ps\tbefore_ps\tafter_ps"
  dict for {name entry} $::slice_pin_entries {
    puts $channel [format "%s\t%.3f\t%.3f\t%.3f" $name [dict get $::slice_pin_limits $name] \
      [dict get $::slice_pin_start $name] [slice_pin_figure $entry]]
  }
  close $channel
}
