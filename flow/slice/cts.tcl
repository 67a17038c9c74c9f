source flow/common/open.tcl

# clock wires are estimated on M5, the middle of the clock layers
set_wire_rc -clock -layer $clock_wire_layer

# a buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# SRAM clock pins off the tree
# The tree builder would give them a macro tree of their own that arrives
# after the registers. They are hung on an upper level of the register tree
# below, so that the 50 ps hold at their inputs is met by skew.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  lappend srams $inst
  foreach pin $sram_clock_pin_names {
    set iterm [$inst findITerm $pin]
    set root_net [$iterm getNet]
    $iterm disconnect
  }
}
puts "[llength $srams] SRAMs taken off [$root_net getName]"

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# buffers of the ungated tree, and their clock arrival at SS
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} {
      lappend found $inst {*}[tree_buffers [output_net $inst]]
    }
  }
  return $found
}
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > -1e9} {
    lappend arrivals $arrival
  }
}
set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set latest [expr {$register_arrival - $sram_clock_lead}]
set taps {}
foreach inst [tree_buffers $root_net] {
  if {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] <= $latest} {
    lappend taps $inst
  }
}
if {![llength $taps]} {
  error "no tree buffer is $sram_clock_lead ps ahead of the registers' mean arrival"
}
puts [format "registers at %.1f ps on average, %d tree buffers by %.1f ps" $register_arrival [llength $taps] $latest]

# Each SRAM gets a buffer of its own beside its clock pins, driven by the
# nearest of those tree buffers. The input FIFO SRAMs' larger buffers are
# driven by a feed buffer of their own on the clock port's net, placed below.
set port_net $root_net
set root_buffer [[lindex [$port_net getITerms] 0] getInst]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
    set root_buffer [$iterm getInst]
  }
}
proc feed_buffer {name master net} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set feed [odb::dbNet_create $::block ${name}_net]
  $feed setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $feed
    }
  }
  return [list $buffer $feed]
}
lassign [feed_buffer input_sram_clock_feed $input_sram_clock_feed $port_net] sram_feed sram_feed_net
set sram_buffer_points {}
lassign $sram_halo halo_x halo_y
foreach inst $srams {
  set input_fifo [string match $input_fifo_srams [$inst getName]]
  set buffer_master [[ord::get_db] findMaster [expr {$input_fifo ? $input_sram_clock_buffer : $sram_clock_buffer}]]
  set buffer_width [$buffer_master getWidth]
  set box [$inst getBBox]
  set pin_box [[lindex [[[$inst findITerm [lindex $sram_clock_pin_names 0]] getMTerm] getMPins] 0] getBBox]
  set pin_y [expr {[$box yMin] + [$pin_box yMin]}]
  if {[$inst getOrient] eq "MY"} {
    set pin_x [$box xMax]
    set buffer_x [expr {$pin_x + round($halo_x * $dbu)}]
  } else {
    set pin_x [$box xMin]
    set buffer_x [expr {$pin_x - round($halo_x * $dbu) - $buffer_width}]
  }

  set nearest ""
  foreach tap $taps {
    set tap_box [$tap getBBox]
    set distance [expr {abs([$tap_box xCenter] - $pin_x) + abs([$tap_box yCenter] - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $tap
      set best $distance
    }
  }

  set name "[$inst getName]_clock"
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [expr {$input_fifo ? $sram_feed_net : [output_net $nearest]}]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach pin $sram_clock_pin_names {
    [$inst findITerm $pin] connect $net
  }
  if {$input_fifo} {
    lappend sram_buffer_points [list $buffer_x $pin_y]
    puts [format "%s clocked from %s" [$inst getName] [$sram_feed getName]]
  } else {
    puts [format "%s clocked from %s, %.1f um away" [$inst getName] [$nearest getName] [expr {$best / double($dbu)}]]
  }
}
if {![llength $sram_buffer_points]} {
  error "no SRAM matches $input_fifo_srams"
}
lassign [$root_buffer getLocation] root_x root_y
set sum_x 0
set sum_y 0
foreach point $sram_buffer_points {
  incr sum_x [lindex $point 0]
  incr sum_y [lindex $point 1]
}
set count [llength $sram_buffer_points]
$sram_feed setLocation [expr {round($root_x + $input_sram_feed_reach * ($sum_x / $count - $root_x))}] \
  [expr {round($root_y + $input_sram_feed_reach * ($sum_y / $count - $root_y))}]
$sram_feed setPlacementStatus PLACED

# The link registers' gate takes the in_valid input, the slice's latest
# link path, at its enable. Its LVT twin has the smaller setup time there.
set link_gate [$block findInst $link_clock_gate]
if {$link_gate eq "NULL"} {
  error "no link clock gate $link_clock_gate"
}
set gate_master [[$link_gate getMaster] getName]
$link_gate swapMaster [[ord::get_db] findMaster [string map {_75t_R _75t_L} $gate_master]]
puts "$link_clock_gate from $gate_master to [[$link_gate getMaster] getName]"
global_connect
detailed_placement
estimate_parasitics -placement
proc mean_late_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > -1e9} {
      lappend arrivals $arrival
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set link_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match $link_registers [get_full_name $pin]]} {
    lappend link_clock_pins $pin
  }
}
if {![llength $link_clock_pins]} {
  error "no register matches $link_registers"
}
set link_offset [expr {[mean_late_arrival $link_clock_pins] - [mean_late_arrival [all_registers -clock_pins]]}]
puts [format "link registers: %d, clocked %.1f ps from the registers' mean at SS" [llength $link_clock_pins] $link_offset]
if {abs($link_offset) > $link_clock_window} {
  error [format "the link registers are clocked %.1f ps from the mean, outside %.1f ps" $link_offset $link_clock_window]
}
foreach inst $srams {
  set pin [get_pins [$inst getName]/[lindex $sram_clock_pin_names 0]]
  puts [format "%s clock %.1f ps ahead of the registers" [$inst getName] \
    [expr {$register_arrival - [get_property $pin arrival_max_rise]}]]
}

# scan chains in runs of one clock net
source flow/common/scan_stitch.tcl
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [restitch_by_clock "$scan_inputs\[$chain\]"] count before after
  puts "scan chain $chain: $count flops, $before hops across clock nets before, $after after"
}
detailed_placement

# port budgets follow the tree, timed as sign-off times them
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
time_as_signoff
outputs_at_reference_arrival 0 $port_setup_allowance
estimate_parasitics -placement

# The SRAM inputs must meet hold by skew alone, before any repair.
set sram_hold ""
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin_name in $sram_clock_pin_names} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/$pin_name] slack_min]
    if {$slack < 1e9 && ($sram_hold eq "" || $slack < $sram_hold)} {
      set sram_hold $slack
      set sram_hold_pin "[$inst getName]/$pin_name"
    }
  }
}
if {$sram_hold eq ""} {
  error "no SRAM input is timed for hold"
}
if {$sram_hold < 0} {
  error [format "SRAM input %s misses hold by %.1f ps before repair" $sram_hold_pin [expr {-$sram_hold}]]
}
puts [format "SRAM inputs meet hold by skew with %.1f ps to spare (%s)" $sram_hold $sram_hold_pin]
puts [format "tree built: setup %.1f ps at %s, hold %.1f ps at %s" \
  [worst_slack -max -corner [lindex $corners 0]] [lindex $corners 0] \
  [worst_slack -min -corner [lindex $corners end]] [lindex $corners end]]

# repair, setup at SS and hold at FF with a margin
repair_design
repair_timing -setup -setup_margin $setup_margin
# options of the router's own, from the tool binding
set hold_repair_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement

write_db $results/4_cts.odb
write_def $results/4_cts.def
set report_stage 4_cts
source flow/slice/timing_reports.tcl

