# hold ends that a pass repairs, and their slack as the pass leaves them
proc hold_ends_under {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000000 \
                  -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

proc write_hold_ends {ends file} {
  set now {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    dict set now [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set channel [open $file w]
  puts $channel "endpoint\tbefore_ps\tafter_ps"
  dict for {end before} $ends {
    if {![dict exists $now $end]} {
      error "hold end $end is no longer timed"
    }
    puts $channel [format "%s\t%.3f\t%.3f" $end $before [dict get $now $end]]
  }
  close $channel
  puts "[dict size $ends] hold ends under the margin before the pass, in [file tail $file]"
}
