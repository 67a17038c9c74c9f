# Timing of one routed level at one corner in func, on a given SPEF, written
# per endpoint and per clock pin, so that the flow's timing of a layout can be
# set beside sign-off's (scripts/timing_agreement.py). The session is built as
# a sign-off session is: one corner loaded, the parasitics read before the
# constraints, the level's own SDC in func, the tree propagated.
#
# AGREE_LEVEL    gba_slice or gba_cluster
# AGREE_CORNER   SS, TT or FF
# AGREE_DB       the routed database, or its DEF (with AGREE_LEFS, the
#                blocks' abstracts beside the kit's)
# AGREE_SPEF     the parasitics to time on
# AGREE_SLICE_LIB  the slice's timing view, @CORNER@ for the corner (top only)
# AGREE_AS_FLOW  if set, the timer settings and output budgets of the
#                routed stages
# AGREE_TIMER    commands that set the timer up, if any
# AGREE_BUDGETS  if set, output budgets as the routed stages set them
# AGREE_CASE     a script sourced once the constraints are read, if any
# AGREE_OUT, AGREE_TAG  folder and name of the files written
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
if {[file extension $::env(AGREE_DB)] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(AGREE_LEFS) {
    read_lef $lef
  }
  read_def $::env(AGREE_DB)
} else {
  read_db $::env(AGREE_DB)
}
read_spef $::env(AGREE_SPEF)
# the routed stages' timer settings, or others under study
if {[info exists ::env(AGREE_AS_FLOW)]} {
  if {![info exists ::env(TIMER_SETTINGS)]} {
    error "AGREE_AS_FLOW needs TIMER_SETTINGS, the routed stages' timer settings"
  }
  source $::env(TIMER_SETTINGS)
}
if {[info exists ::env(AGREE_TIMER)]} {
  eval $::env(AGREE_TIMER)
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
if {[info exists ::env(AGREE_AS_FLOW)] || [info exists ::env(AGREE_BUDGETS)]} {
  source flow/common/port_budgets.tcl
}
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(AGREE_AS_FLOW)] || [info exists ::env(AGREE_BUDGETS)]} {
  puts "[outputs_at_reference_arrival] output budgets set against their reference pin's arrival"
}
if {[info exists ::env(AGREE_CASE)]} {
  source $::env(AGREE_CASE)
}

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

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

# nets on the worst 50 setup and 50 hold paths
set listed {}
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 50 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set listed [get_full_name $net] $side
      }
    }
  }
}
set channel [open $out/$tag.path_nets.txt w]
puts $channel [join [dict keys $listed] "\n"]
close $channel

# clock arrivals: every register's and SRAM's clock pin, and at the top each
# slice's clk pin; the tap that feeds a top register beside it
if {$level eq "gba_cluster"} {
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
puts $channel [format "reference_ties %d\ntie_early_spread %.3f\ntie_late_spread %.3f" [llength $tie_early] \
  [expr {[tcl::mathfunc::max {*}$tie_early] - [tcl::mathfunc::min {*}$tie_early]}] \
  [expr {[tcl::mathfunc::max {*}$tie_late] - [tcl::mathfunc::min {*}$tie_late]}]]
close $channel
puts "agreement $tag: [dict get $counted max] setup and [dict get $counted min] hold endpoints, $clock_pins clock pins"
