# paths and limits on the parasitics that the stage has set
set report_file $reports/${report_stage}.rpt
set summary_file $reports/${report_stage}_summary.txt

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $report_file
foreach timing_corner $corners {
  report_checks -path_delay min -scenes $timing_corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_clock_skew >> $report_file
report_clock_skew -hold >> $report_file
report_design_area >> $report_file

# cells without taps and fillers, utilization with taps and SRAMs
set cells 0
set cell_area 0.0
set fixed_area 0.0
set clock_buffers_added 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match clkbuf* [$inst getName]] || [string match *_clock_buffer [$inst getName]]} {
      incr clock_buffers_added
    } elseif {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]

set summary [list "stage $report_stage"]
foreach timing_corner $corners {
  lappend summary \
    [format "setup_slack_%s_ps %.1f" $timing_corner [worst_slack -max -corner $timing_corner]] \
    [format "setup_tns_%s_ps %.1f" $timing_corner [total_negative_slack -max -corner $timing_corner]] \
    [format "hold_slack_%s_ps %.1f" $timing_corner [worst_slack -min -corner $timing_corner]] \
    [format "hold_tns_%s_ps %.1f" $timing_corner [total_negative_slack -min -corner $timing_corner]]
}
lappend summary \
  "cells $cells" \
  "clock_buffers $clock_buffers_added" \
  "hold_buffers $hold_buffers" \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "core_area_um2 %.1f" $core_area] \
  [format "utilization_pct %.1f" $utilization]
set channel [open $summary_file w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]
