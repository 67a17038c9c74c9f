set platform $::env(PLATFORM_DIR)
source flow/common/liberty.tcl
set level $::env(CENSUS_LEVEL)
set corner $::env(CENSUS_CORNER)
set mode $::env(CENSUS_MODE)
set out $::env(CENSUS_OUT)
file mkdir $out
set name ${level}_${mode}_$corner

# libraries, clock gates as in flat timing
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [kit_library $group $vt $corner]
  }
  read_sequential_library $vt $corner $out/liberty
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$level eq "gba_cluster"} {
  read_liberty [string map [list @CORNER@ $corner] $::env(CENSUS_SLICE_LIB)]
}

read_db $::env(CENSUS_DB)
read_spef [string map [list @CORNER@ $corner] $::env(CENSUS_SPEF)]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode

# joined gate inputs one by one and output budgets from their reference pin's
# arrival, as sign-off reads them
if {![info exists ::env(TIMER_SETTINGS)]} {
  error "TIMER_SETTINGS names no timer settings"
}
source $::env(TIMER_SETTINGS)
source flow/common/port_budgets.tcl
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
outputs_at_reference_arrival

# kinds of path
set link_ports {in_valid in_key* in_value* in_row_valid* in_eos}
proc port_kind {port_name} {
  if {[string match scan_in* $port_name]} {
    return scan_in
  }
  foreach pattern $::link_ports {
    if {[string match $pattern $port_name]} {
      return link
    }
  }
  return top_input
}
proc on_sram {pin} {
  expr {![$pin is_top_level_port] && [get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64"}
}
proc slice_pin {pin} {
  expr {![$pin is_top_level_port] && [get_property [get_cells -of_objects $pin] ref_name] eq "gba_slice"}
}
proc hop_pin {pin} {
  regexp {^g_stream\[\d+\]\.u_hop\d+[./]} [get_full_name $pin]
}
proc path_kind {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {$::level eq "gba_slice"} {
    if {[$start is_top_level_port]} {
      return [port_kind $start_name]
    }
    if {[$end is_top_level_port]} {
      return slice_output
    }
    if {[on_sram $start] || [on_sram $end]} {
      return sram
    }
    return [expr {[string match */SI $end_name] ? "register_scan" : "register"}]
  }
  if {[slice_pin $end]} {
    return [port_kind [lindex [split $end_name /] end]]
  }
  if {[slice_pin $start]} {
    return slice_output
  }
  if {[$start is_top_level_port] && [string match link* $start_name]} {
    return link
  }
  if {[hop_pin $start] && [hop_pin $end]} {
    return hop_to_hop
  }
  return [expr {[string match */SI $end_name] ? "register_scan" : "register"}]
}

# hold buffers
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict set buffers [$inst getName] {}
  }
}

# the worst hold path to every endpoint
# A pad's delay is the arrival at its output less that at its input.
proc path_figures {path} {
  set pads {}
  set pad_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    if {[regexp {^(hold\d+)/Y$} $pin_name -> buffer] && $previous ne ""} {
      lappend pads $buffer
      set pad_delay [expr {$pad_delay + [get_property $point arrival] - $previous}]
    }
    set previous [get_property $point arrival]
  }
  return [list $pads $pad_delay]
}
set ends [open $out/$name.ends.tsv w]
puts $ends "endpoint\tkind\tslack_ps\twithout_ps\tbuffers"
set paths [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set timed 0
foreach path $paths {
  set slack [get_property $path slack]
  if {abs($slack) > 1e9} {
    continue
  }
  incr timed
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set kind [path_kind $start $end]
  lassign [path_figures $path] pads pad_delay
  set without [expr {$slack - $pad_delay}]
  puts $ends [format "%s\t%s\t%.2f\t%.2f\t%d" [get_full_name $end] $kind $slack $without [llength $pads]]
  foreach buffer $pads {
    set known [dict get $buffers $buffer]
    if {$known eq "" || $slack < [lindex $known 1]} {
      dict set buffers $buffer [list $kind $slack $without [get_full_name $start] [get_full_name $end]]
    }
  }
}
close $ends

# buffers on no endpoint's worst path take the worst path through them
set through 0
dict for {buffer known} $buffers {
  if {$known ne ""} {
    continue
  }
  incr through
  set path [lindex [find_timing_paths -path_delay min -through [get_pins $buffer/Y]] 0]
  if {$path eq "" || abs([get_property $path slack]) > 1e9} {
    dict set buffers $buffer [list untimed {} {} {} {}]
    continue
  }
  set slack [get_property $path slack]
  lassign [path_figures $path] pads pad_delay
  dict set buffers $buffer [list [path_kind [get_property $path startpoint] [get_property $path endpoint]] \
    $slack [expr {$slack - $pad_delay}] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set listing [open $out/$name.buffers.tsv w]
puts $listing "buffer\tkind\tslack_ps\twithout_ps\tstartpoint\tendpoint"
dict for {buffer known} $buffers {
  lassign $known kind slack without start end
  if {$kind eq "untimed"} {
    puts $listing "$buffer\tuntimed\t\t\t\t"
  } else {
    puts $listing [format "%s\t%s\t%.2f\t%.2f\t%s\t%s" $buffer $kind $slack $without $start $end]
  }
}
close $listing
puts "census $name: [dict size $buffers] hold buffers, $timed endpoints timed, $through buffers by a path through them"
