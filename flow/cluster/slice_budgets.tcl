# Hold repair under the slice's budgets (specification, Slice budgets).
# The top times each slice by its view, which leaves the slice's own slack
# through a pin to the top: the top's figure at the pin is its budget plus
# the slice's own slack less the slack that the top reads there. Hold repair
# keeps its setup and hold margins on that reading alone, so a pad could take
# a pin past its maximum budget, and a path to a held input could stay
# under its minimum budget, and setup repair, which reads the same, leaves a
# slice output's figure past its budget where the top's own slack is large.
# While the top's setup and hold repairs run, every timed slice pin gets
# exceptions that move its reading by the slice's own slack:
#   - a maximum delay, to an input and through an output, of a period less
#     (own setup slack at SS + the margin of the power recovery's slice
#     pins - the repair's setup margin), where that is positive, so that the
#     repair's setup margin keeps the figure within its budget less that
#     margin
#   - at an input with a minimum budget above zero, a minimum delay of (own
#     hold slack at FF + slice_hold_allowance - the repair's hold margin),
#     where that is positive, so that the repair pads the pin to its
#     minimum budget plus the allowance
# The exceptions only tighten the view's checks, and they are removed again
# before the stage's reports and databases are written. A maximum delay
# through an output whose paths end at a port of the top leaves out the
# capture clock's latency, so the stages set them only once the output
# budgets count from the reference arrival (outputs_at_reference_arrival),
# where a port's capture clock has none.

# port -> {direction max_ps min_ps setup_slack_ps hold_slack_ps} of a frame
proc read_frame_ports {file} {
  set channel [open $file]
  set ports {}
  set period ""
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      reference {
        if {[lindex $fields 1] ne "late_ps"} {
          set period [lindex $fields 5]
        }
      }
      port {
        if {[lrange $fields 4 5] ne {setup_slack_ps hold_slack_ps}} {
          error "$file gives no setup and hold slack a port"
        }
      }
      default {
        if {[llength $fields] != 6} {
          error "$file: port line not understood: $line"
        }
        dict set ports [lindex $fields 0] [lrange $fields 1 5]
      }
    }
  }
  close $channel
  if {$period eq "" || ![dict size $ports]} {
    error "$file gives no period or no port"
  }
  return [list $period $ports]
}

# Sets the exceptions for a repair with these margins and returns them, for
# release_budget_exceptions. checks names which: setup, hold or both.
proc budget_exceptions {setup_margin hold_margin {checks {setup hold}}} {
  foreach variable {SLICE_FRAME SLICE_FRAME_FF} {
    if {![info exists ::env($variable)]} {
      error "$variable names no frame of the slice's build"
    }
  }
  lassign [read_frame_ports $::env(SLICE_FRAME)] period slow
  lassign [read_frame_ports $::env(SLICE_FRAME_FF)] - fast
  set slices {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "gba_slice"} {
      lappend slices [$inst getName]
    }
  }
  if {[llength $slices] != 8} {
    error "[llength $slices] slice copies, not 8"
  }
  set exceptions {}
  set counts {input 0 output 0 min 0}
  dict for {port fields} $slow {
    lassign $fields direction - - own_setup -
    set pins [get_pins -quiet [lmap slice $slices {string map {[ \\[ ] \\]} "$slice/$port"}]]
    if {[llength $pins] != 8} {
      error "slice pin $port found on [llength $pins] copies"
    }
    if {"setup" in $checks && $own_setup ne "untimed"} {
      set tighter [expr {$own_setup + $::recovery_slice_pin_margin - $setup_margin}]
      if {$tighter > 0} {
        set side [expr {$direction eq "input" ? "-to" : "-through"}]
        set_max_delay $side $pins [expr {$period - $tighter}]
        lappend exceptions [list -setup $side $pins]
        dict incr counts $direction
      }
    }
    if {![dict exists $fast $port]} {
      error "$port is in the SS frame and not in the FF frame"
    }
    lassign [dict get $fast $port] - - min_budget - own_hold
    if {"hold" in $checks && $direction eq "input" && $min_budget > 0 && $own_hold ne "untimed"} {
      set later [expr {$own_hold + $::slice_hold_allowance - $hold_margin}]
      if {$later > 0} {
        set_min_delay -to $pins $later
        lappend exceptions [list -hold -to $pins]
        dict incr counts min
      }
    }
  }
  puts [format "slice budgets: %d inputs and %d outputs under a maximum delay, %d inputs under a minimum delay, in 8 copies" \
    [dict get $counts input] [dict get $counts output] [dict get $counts min]]
  return $exceptions
}

proc release_budget_exceptions {exceptions} {
  foreach exception $exceptions {
    lassign $exception check side pins
    unset_path_exceptions $check $side $pins
  }
}

# Hold pads that an earlier pass put on a slice input past its budget.
# The passes before routing read setup on estimated wires, and a pad that
# kept the budget there can take the pin past it once routed. On sign-off's
# parasitics, with the exceptions set, each hold buffer on the path from the
# port or register to such a pin goes down to the smallest hold buffer with
# which every path through it keeps the hold margin, since the reading of
# setup on a routed top can still lie 12 ps early of the budget census (R36).
# Returns a map from each changed cell to its first master.
proc trim_hold_pads {exceptions setup_margin hold_margin hold_cells} {
  set smaller {}
  foreach larger [lrange $hold_cells 1 end] size [lrange $hold_cells 0 end-1] {
    dict set smaller $larger $size
  }
  set changed {}
  set past 0
  set left 0
  foreach exception $exceptions {
    lassign $exception check side pins
    if {$check ne "-setup" || $side ne "-to"} {
      continue
    }
    foreach pin $pins {
      if {[get_property $pin slack_max] >= $setup_margin} {
        continue
      }
      incr past
      foreach cell [path_buffers $pin] {
        while {1} {
          set master [get_property $cell ref_name]
          if {![dict exists $smaller $master]} {
            break
          }
          replace_cell $cell [dict get $smaller $master]
          set output [get_pins -of_objects $cell -filter "direction == output"]
          if {[get_property $output slack_min] < $hold_margin} {
            replace_cell $cell $master
            break
          }
          set name [get_full_name $cell]
          if {![dict exists $changed $name]} {
            dict set changed $name $master
          }
        }
      }
      if {[get_property $pin slack_max] < $setup_margin} {
        incr left
      }
    }
  }
  puts [format "slice budgets: %d inputs past their maximum, %d hold pads to a smaller one, %d inputs still past" \
    $past [dict size $changed] $left]
  return $changed
}

# the cells of a slice input's path that drive one net each, from the pin
# back to the first cell that is not a buffer
proc path_buffers {pin} {
  set cells {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      break
    }
    lappend cells $cell
    set net [get_nets -of_objects $inputs]
  }
  return $cells
}
