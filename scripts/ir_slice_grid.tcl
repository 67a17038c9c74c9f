source flow/common/open.tcl

set out [open $::env(IR_SLICE_GRID) w]
set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]\t$dbu"

# via definitions, tech and generated alike, as their boxes
set vias [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![llength [$net getSWires]]} {
    error "the slice has no $net_name grid"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set name [$via getName]
        if {![dict exists $vias $name]} {
          dict set vias $name 1
          foreach box [$via getBoxes] {
            puts $out "viabox\t$name\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
          }
        }
        lassign [$wire getViaXY] x y
        puts $out "via\t$net_name\t$name\t$x\t$y\t[$wire getWireShapeType]"
      } else {
        puts $out "wire\t$net_name\t[[$wire getTechLayer] getName]\t[$wire xMin]\t[$wire yMin]\t[$wire xMax]\t[$wire yMax]\t[$wire getWireShapeType]"
      }
    }
  }
}

# cells, with the supply pins that are on each net
foreach inst [$block getInsts] {
  set supplies {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend supplies "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  lassign [$inst getLocation] x y
  puts $out "inst\t[$inst getName]\t[[$inst getMaster] getName]\t[$inst getOrient]\t$x\t$y\t[join $supplies ,]"
}
close $out
puts "slice grid: [dict size $vias] via definitions written to $::env(IR_SLICE_GRID)"
