set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/recovery.tcl
set_propagated_clock [all_clocks]
outputs_at_reference_arrival 0 $port_setup_allowance

# The router's timer reads an SRAM's clock pin as a smaller load on its
# clock buffer, and its setup into the SRAM up to 2.5 ps away from sign-off's
# (R22). Those pins keep the listed allowance on top of the stage's margin.
if {[llength $macro_masters]} {
  set sram_clock_pins {}
  foreach sram [get_cells *.u_ram] {
    foreach pin_name $sram_clock_pin_names {
      lappend sram_clock_pins [get_pins [get_full_name $sram]/$pin_name]
    }
  }
  set_clock_uncertainty -setup $sram_setup_uncertainty $sram_clock_pins
}
puts [format "routed: setup %.1f ps at %s" [worst_slack -max] $corner]
set ends_before [setup_ends]

# cells left as they are
# The clock network keeps its cells, and so do the nets behind the scan
# enable. With recovery_keep_block_paths, the paths from and to the pins of
# a hardened block keep theirs too.
set port_cells [port_path_insts 1]
if {$recovery_keep_block_paths} {
  set port_cells [dict merge $port_cells [block_path_insts]]
}

# slice pins against the slice's budgets
# At the top, a change stands only where every slice pin that the cell
# reaches keeps its figure within its budget less the margin, or, past it,
# no later than before (specification, Setup margin of the power recovery).
if {[info exists recovery_slice_pin_margin]} {
  if {![info exists ::env(SLICE_FRAME)]} {
    error "SLICE_FRAME names no frame of the slice's build"
  }
  set ::slice_frame [read_slice_frame $::env(SLICE_FRAME)]
  set slice_pin_count [slice_pins $recovery_slice_pin_margin]
  set past 0
  dict for {name figure} $::slice_pin_start {
    if {$figure > [dict get $::slice_pin_limits $name]} {
      incr past
    }
  }
  puts [format "recovery: %d slice pins within their budgets less %.1f ps but %d, %d cells on their paths" \
    $slice_pin_count $recovery_slice_pin_margin $past [dict size $::slice_pin_cells]]
}
set threshold_candidates {}
set drive_candidates {}
set left_for_ports 0
foreach inst [$block getInsts] {
  if {![logic_inst $inst] || [clock_network_inst $inst] || [$inst isDoNotTouch]} {
    continue
  }
  if {[dict exists $port_cells [$inst getName]]} {
    incr left_for_ports
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match *_75t_L $master]} {
    lappend threshold_candidates [$inst getName]
  }
  if {![register_inst $inst]} {
    lappend drive_candidates [$inst getName]
  }
}
puts "recovery: [llength $threshold_candidates] LVT and [llength $drive_candidates] logic cells open, $left_for_ports behind ports left"

# LVT to RVT
# The two kinds of cell share each footprint, so their wires stay.
set twins [lsort -unique [lmap name $threshold_candidates {
  string map {_75t_L _75t_R} [get_property [get_cells $name] ref_name]
}]]
unset_dont_use [get_lib_cells $twins]
set changed {}
foreach entry [cells_by_slack $threshold_candidates] {
  lassign $entry name slack
  if {$slack < $recovery_setup_margin} {
    break
  }
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set twin [string map {_75t_L _75t_R} $master]
  if {[try_masters $cell [list $twin] $recovery_setup_margin] ne ""} {
    dict set changed $name $master
  }
}
set_dont_use [get_lib_cells $twins]
puts [format "recovery: %d of %d LVT cells to RVT, setup %.1f ps" [dict size $changed] [llength $threshold_candidates] [worst_slack -max]]

# smaller drives
# Their nets are routed again, and keep the larger margin for that.
foreach entry [cells_by_slack $drive_candidates] {
  lassign $entry name slack
  if {$slack < $recovery_resize_margin} {
    break
  }
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set smaller [smaller_masters $master]
  if {[llength $smaller] && [try_masters $cell $smaller $recovery_resize_margin] ne ""} {
    if {![dict exists $changed $name]} {
      dict set changed $name $master
    }
  }
}
lassign [restore_margin $changed $recovery_setup_margin] changed restored
lassign [restore_slice_pins $changed] changed restored_pins left_pins
incr restored $restored_pins
if {$left_pins} {
  error "$left_pins slice pins are later than their limits after the changes were taken back"
}
set resized {}
set masters_before {}
set swapped 0
dict for {name master} $changed {
  lassign [cell_family $master] - drive_before
  lassign [cell_family [get_property [get_cells $name] ref_name]] - drive
  if {$drive < $drive_before} {
    lappend resized $name
    dict set masters_before $name $master
  } else {
    incr swapped
  }
}
puts [format "recovery: %d cells to RVT alone, %d to a smaller drive, %d changes taken back, setup %.1f ps" \
  $swapped [llength $resized] $restored [worst_slack -max]]
set ends_changed [setup_ends]

# the resized cells' nets are routed again
# The cells are sized on sign-off's parasitics, and the router's incremental
# mode, which estimates the nets of every changed cell afresh, is started
# only for the new masters to be put in again.
set new_masters [lmap name $resized {get_property [get_cells $name] ref_name}]
foreach name $resized {
  replace_cell [get_cells $name] [dict get $masters_before $name]
}
remove_fillers
if {[info commands close_channels] ne ""} {
  close_channels
}
global_route -start_incremental
foreach name $resized master $new_masters {
  replace_cell [get_cells $name] $master
}
detailed_placement
foreach name $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {[info commands open_channels] ne ""} {
  open_channels
}

filler_placement $filler_masters
global_connect
check_placement

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $reports/5_2_recover_drc.rpt \
  -droute_end_iter $route_iterations

# Rerouting moves neighbouring wires too. Where a path has fallen under the
# margin on the new wires, cells on it go back to LVT, which changes no wire.
write_def $results/5_2_recover.def
extract_routed $results/5_2_recover.def $results/5_2_recover.spef
read_spef $results/5_2_recover.spef
set threshold_changes {}
dict for {name master} $changed {
  if {$name ni $resized} {
    dict set threshold_changes $name $master
  }
}
lassign [restore_margin $threshold_changes $recovery_setup_margin] threshold_changes restored_routed
lassign [restore_slice_pins $threshold_changes] - restored_pins left_pins
incr restored_routed $restored_pins
puts [format "recovery: setup %.1f ps on the new wires, %d cells back to LVT" [worst_slack -max] $restored_routed]
if {[info exists ::slice_pin_entries]} {
  write_slice_pins $reports/5_2_recover_slice_pins.tsv
  puts "recovery: $left_pins slice pins later than their limits and than before, on the new wires"
}
set ends_routed [setup_ends]

write_db $results/5_2_recover.odb
write_def $results/5_2_recover.def

# every end as it stood, after the changes, and on the new wires
set channel [open $reports/5_2_recover_setup.tsv w]
puts $channel "endpoint\tbefore_ps\tchanged_ps\trouted_ps"
dict for {end slack} $ends_before {
  puts $channel [format "%s\t%.3f\t%.3f\t%.3f" $end $slack [dict get $ends_changed $end] [dict get $ends_routed $end]]
}
close $channel
