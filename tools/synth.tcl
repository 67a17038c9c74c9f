lassign $argv level out_dir threads
set sources [lrange $argv 3 end]
if {$level ni {gba_slice gba_cluster} || ![llength $sources]} {
  puts stderr "usage: gatesyn tools/synth.tcl gba_slice|gba_cluster OUT_DIR THREADS SOURCES.."
  exit 2
}
file mkdir $out_dir

# libraries, in the order that tools/synth.mk gives
read_liberty {*}$::env(SYNTH_LIBS)

# barred cells
# DFFHQx4 has no scan twin, and the scan flops are swapped in after the floorplan.
# The ICG cells stay usable, since gba_clock_gate instantiates them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DHLx* DLLx*}

# registers and hierarchy
# registers keep their names, values and polarity, so that the sign-off checks can pair
# them one by one with the RTL. This costs a few percent of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# design
if {$level eq "gba_cluster"} {
  set_reset_inputs {rst_n presetn}
  read_rtl -top gba_cluster -blackbox gba_slice {*}$sources
} else {
  set_reset_inputs rst_n
  read_rtl -top $level {*}$sources
}

# constraints, functional mode
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# an always-enabled clock gate would be swept, so every gate of gba_clock_gate is held
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

set_thread_count $threads
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells_by_unit.txt
report_cell_usage -flat > $out_dir/cells.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$level.v

# counts
set total 0
set buffers 0
set inverters 0
set ties 0
set flops 0
set clock_gate_count 0
set macros 0
foreach cell [get_cells *] {
  incr total
  set master [get_property $cell ref_name]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[get_property $cell is_inverter]} {
    incr inverters
  } elseif {[string match TIE* $master]} {
    incr ties
  } elseif {[string match ICG* $master]} {
    incr clock_gate_count
  } elseif {[string match DFF* $master]} {
    incr flops
  } elseif {[get_property $cell is_macro]} {
    incr macros
  }
}
set counts [open $out_dir/counts.txt w]
puts $counts "level $level"
puts $counts "cells $total"
puts $counts "logic_cells [expr {$total - $buffers - $ties}]"
puts $counts "buffers $buffers"
puts $counts "inverters $inverters"
puts $counts "ties $ties"
puts $counts "flops $flops"
puts $counts "clock_gates $clock_gate_count"
puts $counts "macros $macros"
puts $counts "ideal_clock_slack_ps [worst_slack -max]"
close $counts
