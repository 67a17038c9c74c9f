# timing at the slow corner
set report_file $reports/${report_stage}.rpt
set summary_file $reports/${report_stage}_summary.txt

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $report_file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file

# cells without taps, utilization with taps and SRAMs
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set summary [list \
  "stage $report_stage" \
  [format "setup_slack_ps %.1f" [worst_slack -max]] \
  [format "setup_tns_ps %.1f" [total_negative_slack -max]] \
  "cells $cells" \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "core_area_um2 %.1f" $core_area] \
  [format "utilization_pct %.1f" $utilization]]
set channel [open $summary_file w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]
