set boundary_out $::env(BOUNDARY_OUT)
set reference $::env(BOUNDARY_REFERENCE)
file mkdir [file dirname $boundary_out]

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc boundary_class {port} {
  if {[string match scan_in* $port]} {
    return scan_in
  }
  foreach pattern {in_valid in_key* in_value* in_row_valid* in_eos} {
    if {[string match $pattern $port]} {
      return link
    }
  }
  return top_input
}

set rows [open $boundary_out w]
puts $rows "slice\torient\tport\tdirection\tclass\treference_ps\tarrival_ps\trequired_ps\tversus_budget_ps"
set orients {}
set channel [open $::env(BOUNDARY_DEF)]
foreach {- name orient} [regexp -all -inline -line {^\s*-\s+(\S+)\s+gba_slice\s.*\)\s+(\S+)\s*;} [read $channel]] {
  dict set orients [string map {\\ {}} $name] $orient
}
close $channel
set skipped {}
foreach slice $slices {
  set slice_name [get_full_name $slice]
  set orient [dict get $orients $slice_name]
  # The slice's budgets count from the clock at its reference register, so
  # each pin is set against that register's early clock in its own copy.
  set reference_pin [get_pins [escaped $slice_name/$reference]]
  set clock_early [get_property $reference_pin arrival_min_rise]
  foreach pin [get_pins [escaped $slice_name]/*] {
    set port [get_property $pin name]
    set direction [get_property $pin direction]
    if {$port eq "clk" || $direction ni {input output}} {
      continue
    }
    set net [get_nets -quiet [escaped $slice_name/$port]]
    if {$net eq ""} {
      lappend skipped "$slice_name/$port"
      continue
    }
    set inside [string length "$slice_name/"]
    set leaves {}
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {![get_property $candidate is_hierarchical]} {
        lappend leaves $candidate
      }
    }
    if {$direction eq "input"} {
      set loads {}
      foreach load $leaves {
        if {[get_property $load direction] ne "input"} {
          continue
        }
        if {[string equal -length $inside "$slice_name/" [get_full_name $load]]} {
          lappend loads $load
        }
      }
      if {![llength $loads]} {
        lappend skipped "$slice_name/$port"
        continue
      }
      set arrival [tcl::mathfunc::min {*}[lmap load $loads {
        expr {min([get_property $load arrival_min_rise], [get_property $load arrival_min_fall])}}]]
      if {abs($arrival) > 1e9} {
        lappend skipped "$slice_name/$port"
        continue
      }
      puts $rows [format "%s\t%s\t%s\tinput\t%s\t%.1f\t%.1f\t\t%.1f" $slice_name $orient $port \
        [boundary_class $port] $clock_early $arrival [expr {$arrival - $clock_early}]]
    } else {
      set driver ""
      foreach candidate $leaves {
        if {[get_property $candidate direction] ne "output"} {
          continue
        }
        if {[string equal -length $inside "$slice_name/" [get_full_name $candidate]]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        lappend skipped "$slice_name/$port"
        continue
      }
      set arrival [expr {min([get_property $driver arrival_min_rise], [get_property $driver arrival_min_fall])}]
      set slack [get_property $driver slack_min]
      if {abs($slack) > 1e9 || abs($arrival) > 1e9} {
        lappend skipped "$slice_name/$port"
        continue
      }
      # the time up to which the top still needs the old value
      set required [expr {$arrival - $slack}]
      puts $rows [format "%s\t%s\t%s\toutput\tslice_output\t%.1f\t%.1f\t%.1f\t%.1f" $slice_name $orient $port \
        $clock_early $arrival $required [expr {$required - $clock_early}]]
    }
  }
}
foreach pin_name $skipped {
  puts $rows "# untimed\t$pin_name"
}
close $rows
puts "boundary figures in $boundary_out, [llength $skipped] pins untimed"
