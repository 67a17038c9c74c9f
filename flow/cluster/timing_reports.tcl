# paths and limits
set report_file $reports/${report_stage}.rpt
set summary_file $reports/${report_stage}_summary.txt
set clock_file $reports/${report_stage}_clock.txt

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $report_file
foreach timing_corner $corners {
  report_checks -path_delay min -scenes $timing_corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file

# clock
# Latencies are late arrivals of the rising edge. A slice's registers see its
# pin's arrival plus the slice's own insertion delay at that corner.
set fast [lindex $corners end]
set fast_lib [string map [list _SS.lib _$fast.lib] $::env(SLICE_LIB)]
set lines [list "slice  gate_depth  pin_ss_ps  pin_${fast}_ps  registers_ss_ps  registers_${fast}_ps"]
set worst_depth 0
foreach slice [slice_instances] gate [slice_gates] index {0 1 2 3 4 5 6 7} {
  set pin [get_pins "[$slice getName]/clk"]
  set depth [clock_depth $gate]
  set worst_depth [expr {max($worst_depth, $depth)}]
  set slow_pin [corner_arrival $pin SS]
  set fast_pin [corner_arrival $pin $fast]
  lappend lines [format "%5d  %10d  %9.1f  %9.1f  %15.1f  %15.1f" $index $depth $slow_pin $fast_pin \
    [expr {$slow_pin + [slice_insertion $::env(SLICE_LIB) [get_property $pin slew_max_rise]]}] \
    [expr {$fast_pin + [slice_insertion $fast_lib [get_property $pin slew_max_rise]]}]]
}
set region_arrivals {}
set all_arrivals {}
foreach entry [register_arrivals clk] {
  lassign $entry inst arrival
  lappend all_arrivals $arrival
  dict lappend region_arrivals [clock_tap $inst] $inst
}
lappend lines "tap       registers  mean_ss_ps  mean_${fast}_ps  spread_ss_ps"
dict for {region insts} $region_arrivals {
  set slow {}
  set quick {}
  foreach inst $insts {
    set pin [get_pins "[$inst getName]/CLK"]
    lappend slow [corner_arrival $pin SS]
    lappend quick [corner_arrival $pin $fast]
  }
  lappend lines [format "%-8s  %9d  %10.1f  %10.1f  %12.1f" $region [llength $insts] [mean $slow] [mean $quick] \
    [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}]]
}
set latency [mean $all_arrivals]
set spread [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]
lappend lines [format "top registers on clk: %d, latency %.1f ps mean, %.1f to %.1f ps" [llength $all_arrivals] \
  $latency [tcl::mathfunc::min {*}$all_arrivals] [tcl::mathfunc::max {*}$all_arrivals]]
set channel [open $clock_file w]
puts $channel [join $lines "\n"]
close $channel
report_clock_skew >> $clock_file
report_clock_skew -hold >> $clock_file
puts [join $lines "\n"]

# cells without taps and fillers, utilization with taps and slices
set cells 0
set cell_area 0.0
set fixed_area 0.0
set clock_cells 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match *clock_* $name] || [string match clk_* $name]} {
      incr clock_cells
    } elseif {[string match hold* $name]} {
      incr hold_buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [list "stage $report_stage"]
foreach timing_corner $corners {
  lappend summary \
    [format "setup_slack_%s_ps %.1f" $timing_corner [worst_slack -max -corner $timing_corner]] \
    [format "setup_tns_%s_ps %.1f" $timing_corner [total_negative_slack -max -corner $timing_corner]] \
    [format "hold_slack_%s_ps %.1f" $timing_corner [worst_slack -min -corner $timing_corner]] \
    [format "hold_tns_%s_ps %.1f" $timing_corner [total_negative_slack -min -corner $timing_corner]]
}
lappend summary \
  "slice_gate_depth $worst_depth" \
  [format "clk_latency_ps %.1f" $latency] \
  [format "clk_register_spread_ps %.1f" $spread] \
  "cells $cells" \
  "clock_cells $clock_cells" \
  "hold_buffers $hold_buffers" \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
set channel [open $summary_file w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]
