set ::clock_tree_built 1
source flow/common/open.tcl
source flow/cluster/query.tcl
source flow/cluster/corners.tcl
set_propagated_clock [all_clocks]

# M8 straps beside the slices
# The slice abstract closes M8 over the whole slice, and against so wide an
# obstruction the kit asks 1 um of space along a run of 1.8 um or more. The
# grid's straps that run along a slice's edge closer than that are removed
# with the vias to M7 and M9 on them, which leaves the other straps of the
# spine and the edges.
set m8 [$tech findLayer M8]
set gap [dbu $m8_slice_spacing]
set run [dbu $m8_slice_run]
set cleared {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m8} {
        continue
      }
      foreach inst [slice_instances] {
        set box [$inst getBBox]
        set overlap [expr {min([$wire xMax], [$box xMax]) - max([$wire xMin], [$box xMin])}]
        set distance [expr {max([$box yMin] - [$wire yMax], [$wire yMin] - [$box yMax])}]
        if {$overlap >= $run && $distance < $gap} {
          lappend cleared [list $wire [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          break
        }
      }
    }
  }
}
set vias 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
      if {$m8 ni [list [$via getBottomLayer] [$via getTopLayer]]} {
        continue
      }
      foreach strap $cleared {
        lassign $strap - x1 y1 x2 y2
        if {[$wire xMax] > $x1 && [$wire xMin] < $x2 && [$wire yMax] > $y1 && [$wire yMin] < $y2} {
          odb::dbSBox_destroy $wire
          incr vias
          break
        }
      }
    }
  }
}
foreach strap $cleared {
  odb::dbSBox_destroy [lindex $strap 0]
}
puts "[llength $cleared] M8 straps beside the slices removed, with $vias vias"

# Fillers and decaps go in before detailed routing, because the decaps carry
# M1 shapes that wires routed earlier could break.
filler_placement $filler_masters
global_connect
check_placement

# detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $reports/5_route_drc.rpt \
  -droute_end_iter $route_iterations

write_db $results/5_route.odb
write_def $results/5_route.def

# parasitics of the routed wires, for the power recovery that follows
extract_routed $results/5_route.def $results/5_route.spef
