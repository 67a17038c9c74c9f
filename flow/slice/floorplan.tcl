source flow/common/open.tcl

# starting utilization
# Flops are counted at the size of their scan twins, which replace them in the
# next stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} $name -> size]} {
    set master [[ord::get_db] findMaster SDFH$size]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $row_site]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
lassign $core_size core_width core_height
if {$core_width / $core_height > $max_aspect || $core_width < $core_height} {
  error "core of $core_width x $core_height um breaks the aspect limit of $max_aspect"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.3f x %.3f um for %.0f um2 of cells and %.0f um2 of SRAM, %.1f%% utilization (sized at %.0f%%)" \
  $core_width $core_height $cell_area $macro_area [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
if {$utilization > $max_utilization} {
  error [format "the cells take %.1f%% of the core, over %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan \
  -site $row_site \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/slice/macros.tcl
source flow/slice/pins.tcl
source flow/slice/taps.tcl
source flow/slice/grid.tcl

write_db $results/1_floorplan.odb
