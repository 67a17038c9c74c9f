set platform $::env(PLATFORM_DIR)
source flow/common/liberty.tcl
read_liberty [kit_library INVBUF RVT SS]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set table [open $::env(RC_OUT) w]
puts $table "set\tlayer\tresistance_ohm\tground_ff\tshapes"
foreach pair $::env(RC_NETS) {
  lassign [split $pair =] label file
  set channel [open $file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  set sums {}
  set missing 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      incr missing
      continue
    }
    set wire [$net getWire]
    foreach rseg [$net getRSegs] {
      set layer pin
      if {[$rseg getShapeId] > 0} {
        set shape [$wire getShape [$rseg getShapeId]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layer [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
      }
      lassign [expr {[dict exists $sums $layer] ? [dict get $sums $layer] : {0 0 0}}] ohms farads count
      dict set sums $layer [list [expr {$ohms + [$rseg getResistance]}] [expr {$farads + [$rseg getCapacitance 0 1.0]}] \
        [incr count]]
    }
  }
  foreach layer [lsort [dict keys $sums]] {
    lassign [dict get $sums $layer] ohms farads count
    puts $table [format "%s\t%s\t%.1f\t%.3f\t%d" $label $layer $ohms $farads $count]
  }
  puts "$label: [llength $names] nets, $missing without wires"
}
close $table
