# The views are timed without the SDC's input drivers, which the model would
# otherwise count into every arc from an input.
set constraints [open $::env(SDC_FILE)]
set kept {}
set command ""
foreach line [split [read $constraints] "\n"] {
  append command $line "\n"
  if {[string index $line end] eq "\\"} {
    continue
  }
  if {![regexp {^\s*set_driving_cell\M} $command]} {
    append kept $command
  }
  set command ""
}
close $constraints
file mkdir $::env(RESULTS)
set ::env(SDC_FILE) $::env(RESULTS)/$::env(DESIGN)_views.sdc
set filtered [open $::env(SDC_FILE) w]
puts -nonewline $filtered $kept
close $filtered

source flow/common/open.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
if {$corner ne "SS"} {
  exit
}

# abstract for the top
# Signal layers and M8 are closed over the die, but for the pin strips at the
# edges. M7 keeps only the via landings of the grid, so that the top can route
# over the slice there, and M9 holds only the supply pins, on whose tracks the
# top draws its own straps.
write_abstract_lef -bloat_occupied_layers $results/${design}_closed.lef
write_abstract_lef -bloat_factor 1 $results/${design}_shapes.lef

proc lef_obstructions {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> body
  set layers {}
  set layer ""
  foreach line [split [string range $text {*}$body] "\n"] {
    if {[regexp {LAYER (\S+) ;} $line -> layer]} {
      continue
    }
    dict append layers $layer "$line\n"
  }
  return [list $text $body $layers]
}

lassign [lef_obstructions $results/${design}_closed.lef] text body closed
lassign [lef_obstructions $results/${design}_shapes.lef] - - shapes
set die [$block getDieArea]
set pin_depth 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $pin_layer} {
        set depth [expr {min([$box yMax] - [$die yMin], [$die yMax] - [$box yMin])}]
        set pin_depth [expr {max($pin_depth, $depth)}]
      }
    }
  }
}
set edge [expr {($pin_depth + [[$tech findLayer $pin_layer] getPitch]) / double($dbu)}]
set obstructions ""
dict for {layer rects} $closed {
  if {$layer eq $landing_layer} {
    set rects [dict get $shapes $layer]
  } elseif {$layer eq $grid_pin_layer} {
    continue
  } elseif {$layer eq $pin_layer} {
    set rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" 0 $edge \
      [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu) - $edge}]]
  }
  append obstructions "    LAYER $layer ;\n" $rects
}
set abstract [open $results/$design.lef w]
puts -nonewline $abstract [string replace $text {*}$body [string trimright $obstructions "\n"]]
close $abstract
file delete $results/${design}_closed.lef $results/${design}_shapes.lef
