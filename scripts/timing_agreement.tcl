set platform $::env(PLATFORM_DIR)
source flow/common/liberty.tcl
set level $::env(AGREE_LEVEL)
set corner $::env(AGREE_CORNER)
set out $::env(AGREE_OUT)
set tag $::env(AGREE_TAG)
file mkdir $out

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [kit_library $group $vt $corner]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$level eq "gba_cluster"} {
  read_liberty [string map [list @CORNER@ $corner] $::env(AGREE_SLICE_LIB)]
}
read_db $::env(AGREE_DB)
read_spef $::env(AGREE_SPEF)

# the routed stages' timer settings and output budgets
source $::env(TIMER_SETTINGS)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(AGREE_MODE)
source flow/common/port_budgets.tcl
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
puts "[outputs_at_reference_arrival] output budgets set against their reference pin's arrival"
if {[info exists ::env(AGREE_CASE)]} {
  source $::env(AGREE_CASE)
}

# worst path to every endpoint, setup and hold
set ends [open $out/$tag.ends.tsv w]
puts $ends "side\tendpoint\tstartpoint\tslack_ps"
set counted {max 0 min 0}
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {abs($slack) > 1e9} {
      continue
    }
    dict incr counted $side
    puts $ends [format "%s\t%s\t%s\t%.6f" $side [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]] $slack]
  }
}
close $ends
if {![dict get $counted max] || ![dict get $counted min]} {
  error "no timed endpoint: $counted"
}

# clock arrivals: every register's and SRAM's clock pin, and at the top each
# slice's clk pin; the tap that feeds a top register beside it
if {$level eq "gba_cluster"} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  source flow/cluster/query.tcl
  source flow/cluster/clock.tcl
  set slice_master gba_slice
  set slice_pattern {g_slice[%d].u_slice}
}
set clocks [open $out/$tag.clock.tsv w]
puts $clocks "pin\tgroup\tlate_rise_ps\tearly_rise_ps"
set clock_pins 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  set group register
  if {$level eq "gba_cluster"} {
    set group [clock_tap $inst]
  }
  if {[[$inst getMaster] isBlock]} {
    set group [expr {$level eq "gba_cluster" ? "slice_clk" : "sram"}]
  }
  puts $clocks [format "%s\t%s\t%.6f\t%.6f" [get_full_name $pin] $group \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  incr clock_pins
}
if {$level eq "gba_cluster"} {
  foreach inst [slice_instances] {
    set pin [get_pins "[$inst getName]/clk"]
    puts $clocks [format "%s\tslice_clk\t%.6f\t%.6f" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    incr clock_pins
  }
}
close $clocks

# registers that tie for the port budgets' reference: clk's rising-edge
# registers, gates and macros aside, whose arrival midway between early and
# late lies within 0.05 ps of the mean
set midway {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e9} {
    dict set midway [get_full_name $pin] [list [expr {($late + $early) / 2.0}] $early $late]
  }
}
if {![dict size $midway]} {
  error "no register of clk is clocked"
}
set mean [expr {[tcl::mathop::+ {*}[lmap entry [dict values $midway] {lindex $entry 0}]] / [dict size $midway]}]
set tie_early {}
set tie_late {}
foreach entry [dict values $midway] {
  lassign $entry middle early late
  if {abs($middle - $mean) <= 0.05} {
    lappend tie_early $early
    lappend tie_late $late
  }
}

set channel [open $out/$tag.worst.txt w]
puts $channel [format "setup %.6f\nhold %.6f\nendpoints_setup %d\nendpoints_hold %d\nclock_pins %d" \
  [worst_slack -max] [worst_slack -min] [dict get $counted max] [dict get $counted min] $clock_pins]
# With no register that close to the mean, the spreads are none.
if {[llength $tie_early]} {
  puts $channel [format "reference_ties %d\ntie_early_spread %.3f\ntie_late_spread %.3f" [llength $tie_early] \
    [expr {[tcl::mathfunc::max {*}$tie_early] - [tcl::mathfunc::min {*}$tie_early]}] \
    [expr {[tcl::mathfunc::max {*}$tie_late] - [tcl::mathfunc::min {*}$tie_late]}]]
} else {
  puts $channel "reference_ties 0\ntie_early_spread none\ntie_late_spread none"
}
close $channel
puts "agreement $tag: [dict get $counted max] setup and [dict get $counted min] hold endpoints, $clock_pins clock pins"
