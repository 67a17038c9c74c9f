# cell power from the power run's table
proc read_cell_power {path} {
  set sram_selected_mw 1.5
  set sram_deselected_mw 0.05
  set watts [dict create]
  set channel [open $path]
  if {[gets $channel] ne "instance\tmaster\twatts\tselected"} {
    error "$path has no header of cell powers"
  }
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name master power selected
    # an SRAM draws the specification's IR figure, weighted by its selected share
    if {$selected ne ""} {
      set power [expr {($sram_selected_mw * $selected + $sram_deselected_mw * (1.0 - $selected)) / 1000.0}]
    }
    dict set watts $name $power
  }
  close $channel
  if {![dict size $watts]} {
    error "$path lists no cells"
  }
  return $watts
}

# cells that carry no logic and draw no current
proc without_logic {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]}
}

# Layer resistances. Wires take the database's sheet resistances, and M8, M9
# and Pad that of M7, whose width and pitch they share in the technology LEF;
# with IR_UPPER_OHMS=database they keep the kit script's extraction values,
# which are lower, and Pad takes M9's. Cuts take the platform's resistance a
# cut, and V9 that of V8, whose cut width it shares.
proc set_grid_resistances {} {
  set tech [[ord::get_db] getTech]
  set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
  set rc [read $channel]
  close $channel
  foreach {- layer kohm} [regexp -all -inline {set_layer_rc -via (V\d) -resistance (\S+)} $rc] {
    [$tech findLayer $layer] setResistance [expr {1000.0 * $kohm}]
  }
  [$tech findLayer V9] setResistance [[$tech findLayer V8] getResistance]
  set upper [expr {[info exists ::env(IR_UPPER_OHMS)] ? $::env(IR_UPPER_OHMS) : "M7"}]
  if {$upper eq "database"} {
    [$tech findLayer Pad] setResistance [[$tech findLayer M9] getResistance]
  } else {
    foreach layer {M8 M9 Pad} {
      [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
    }
  }
  set resistances {}
  foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
    set ohms [[$tech findLayer $layer] getResistance]
    if {$ohms <= 0} {
      error "$layer has no resistance"
    }
    lappend resistances "$layer [format %.3f $ohms]"
  }
  return [join $resistances {, }]
}

# A solve that finds part of the net cut off stops the check, since the cut
# off cells would show no drop.
proc solve_grid {net args} {
  set error_file $::env(IR_OUT)/$net.errors.txt
  file delete $error_file
  set failed [catch {analyze_power_grid -net $net -error_file $error_file {*}$args} message]
  if {[file exists $error_file] && [file size $error_file] > 0} {
    error "$net has shapes or cells cut off from its feed, listed in $error_file"
  }
  if {$failed} {
    error "the solve of $net stopped: $message"
  }
}
