source scripts/budget_groups.tcl
set budget_out $::env(BUDGET_OUT)
file mkdir [file dirname $budget_out]

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

set orients {}
set channel [open $::env(BUDGET_DEF)]
foreach {- name orient} [regexp -all -inline -line {^\s*-\s+(\S+)\s+gba_slice\s.*\)\s+(\S+)\s*;} [read $channel]] {
  dict set orients [string map {\\ {}} $name] $orient
}
close $channel

# the leaf pins inside the copy at each slice pin: the loads of an input, the
# driver of an output
proc inner_pin {slice_name port direction} {
  set net [get_nets -quiet [escaped $slice_name/$port]]
  if {$net eq ""} {
    return ""
  }
  set prefix "$slice_name/"
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    if {![string equal -length [string length $prefix] $prefix [get_full_name $pin]]} {
      continue
    }
    set wanted [expr {$direction eq "input" ? "input" : "output"}]
    if {[get_property $pin direction] eq $wanted} {
      lappend found $pin
    }
  }
  return $found
}

proc figure {value} {
  if {$value eq "" || abs($value) > 1e9} {
    return untimed
  }
  format %.3f $value
}

# slack through every slice pin in every copy
set rows [open $budget_out w]
puts $rows "slice\torient\tport\tdirection\tgroup\tsetup_ps\thold_ps\tleaf"
set group_pins {}
set missing 0
foreach slice $slices {
  set slice_name [get_full_name $slice]
  set orient [dict get $orients $slice_name]
  foreach pin [get_pins [escaped $slice_name]/*] {
    set port [get_property $pin name]
    set direction [get_property $pin direction]
    if {$port eq "clk" || $direction ni {input output}} {
      continue
    }
    set group [budget_group $port]
    set leaves [inner_pin $slice_name $port $direction]
    if {![llength $leaves]} {
      puts $rows "$slice_name\t$orient\t$port\t$direction\t$group\tmissing\tmissing\t-"
      incr missing
      continue
    }
    dict lappend group_pins [list $slice_name $group] {*}$leaves
    set setup 1e30
    set hold 1e30
    foreach leaf $leaves {
      foreach {side property} {setup slack_max hold slack_min} {
        set slack [get_property $leaf $property]
        if {$slack ne "" && $slack < [set $side]} {
          set $side $slack
        }
      }
    }
    puts $rows [format "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s" $slice_name $orient $port $direction $group \
      [figure $setup] [figure $hold] [join [lmap leaf $leaves {get_full_name $leaf}] ,]]
  }
}
close $rows

# the worst path through each group of each copy, found by a path search
# rather than read from the pins
set paths [open [file rootname $budget_out].paths.tsv w]
puts $paths "slice\tgroup\tsetup_ps\thold_ps\tsetup_end\thold_end"
dict for {key leaves} $group_pins {
  lassign $key slice_name group
  set line [list $slice_name $group]
  set ends {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -through $leaves -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} {
      lappend line untimed
      lappend ends -
    } else {
      lappend line [figure [get_property $path slack]]
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  puts $paths [join [concat $line $ends] "\t"]
}
close $paths
puts "budget census: [dict size $group_pins] groups in [llength $slices] copies, $missing pins without a leaf pin"
if {$missing} {
  error "$missing slice pins without a leaf pin inside the copy"
}
