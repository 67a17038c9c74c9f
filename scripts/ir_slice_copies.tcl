source flow/common/open.tcl
source scripts/ir_common.tcl

set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY)
set out $::env(IR_OUT)
file mkdir $out
set watts [read_cell_power $::env(IR_POWER)]
set resistances [set_grid_resistances]

set copies {}
foreach name [dict keys $watts] {
  if {[regexp {^(g_slice\[\d+\]\.u_slice)/} $name -> copy]} {
    dict set copies $copy 1
  }
}
set copies [lsort -dictionary [dict keys $copies]]
if {[llength $copies] != 8} {
  error "the power run gives [llength $copies] slice copies, expected 8"
}

# each copy alone with its own power, fed over its M9 pins
foreach copy $copies {
  set drawn_mw 0.0
  set unknown {}
  foreach inst [$block getInsts] {
    set name "$copy/[string map {\\ {}} [$inst getName]]"
    if {[dict exists $watts $name]} {
      set power [dict get $watts $name]
      set drawn_mw [expr {$drawn_mw + 1000.0 * $power}]
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power}]
    } elseif {[without_logic [$inst getMaster]]} {
      set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    } else {
      lappend unknown $name
    }
  }
  if {[llength $unknown]} {
    error "[llength $unknown] cells of $copy have no power: [lrange $unknown 0 4]"
  }
  regexp {\[(\d+)\]} $copy -> index
  foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    solve_grid $net -source_type FULL -voltage_file $out/slice$index.$net.voltage.csv
  }
  puts [format "%s: %.3f mW" $copy $drawn_mw]
  lappend summary [format "%s %.4f" $copy $drawn_mw]
}

set channel [open $out/ir_slices.setup w]
puts $channel "scale $scale"
puts $channel "supply $supply"
puts $channel "copies_mw [join $summary {, }]"
puts $channel "resistances $resistances"
close $channel
