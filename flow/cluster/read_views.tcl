set design $::env(DESIGN)
set view $::env(READ_VIEW)
set out $::env(READ_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out
source flow/common/liberty.tcl

# A view passes only when its reader says nothing: every warning counts.
proc quiet {command} {
  tee -variable messages $command
  set faults [regexp -all -inline -line {^.*(\[WARNING|\[ERROR|Warning|Error).*$} $messages]
  if {[llength $faults]} {
    error "$command: [join $faults {; }]"
  }
}

proc write_ports {names file} {
  set channel [open $file w]
  puts $channel [join [lsort -unique $names] "\n"]
  close $channel
  puts "[llength $names] ports in [file tail $file]"
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the kit's cells and the slice's views, for the netlist and its SDC
proc read_netlist {} {
  global platform design out
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  quiet "read_lef $::env(SLICE_LEF)"
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [kit_library $group $vt SS]
    }
    read_sequential_library $vt SS $out/liberty
  }
  quiet "read_liberty $::env(SLICE_LIB)"
  quiet "read_verilog $::env(VIEW_FILE)"
  quiet "link_design $design"
}

switch $view {
  lef {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    quiet "read_lef $::env(VIEW_FILE)"
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL" || ![$master isBlock]} {
      error "the abstract has no block $design"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    puts [format "%s %.3f x %.3f um" $design [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

    # signal pins on the edge, each clear of the obstructions of its layer
    set edge_obstructions {}
    set reach [expr {$dbu * 2}]
    foreach box [$master getObstructions] {
      if {[$box xMin] < $reach || [$box yMin] < $reach || [$box xMax] > $width - $reach || [$box yMax] > $height - $reach} {
        lappend edge_obstructions [list [[$box getTechLayer] getName] [box_rect $box]]
      }
    }
    set names {}
    set power {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set power $name [$mterm getSigType]
        continue
      }
      lappend names $name
      set shapes 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr shapes
          set layer [[$box getTechLayer] getName]
          set rect [box_rect $box]
          if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
            error "pin $name on $layer lies off the edge"
          }
          foreach obstruction $edge_obstructions {
            if {[lindex $obstruction 0] eq $layer && [overlaps $rect [lindex $obstruction 1]]} {
              error "pin $name on $layer lies under an obstruction"
            }
          }
        }
      }
      if {!$shapes} {
        error "pin $name has no shape"
      }
    }
    write_ports $names $out/ports_lef.txt

    # supply pins and the bumps that land on them
    if {[dict size $power] != 2 || [dict get $power VDD] ne "POWER" || [dict get $power VSS] ne "GROUND"} {
      error "supply pins are $power, expected VDD as power and VSS as ground"
    }
    set straps [dict create]
    foreach name {VDD VSS} {
      foreach mpin [[$master findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
          dict lappend straps $name,[[$box getTechLayer] getName] [box_rect $box]
        }
      }
      foreach layer {M8 M9} {
        if {![dict exists $straps $name,$layer]} {
          error "$name has no shape on $layer"
        }
        puts "$name $layer shapes [llength [dict get $straps $name,$layer]]"
      }
    }
    set channel [open $::env(BUMPS)]
    set bumps 0
    set fewest ""
    foreach line [split [read $channel] "\n"] {
      if {$line eq "" || [string match #* $line] || [string match bump,* $line]} {
        continue
      }
      lassign [split $line ,] bump net x y pad
      set half [expr {$pad / 2.0}]
      set box [lmap value [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] {
        expr {round($value * $dbu)}
      }]
      set landed 0
      foreach rect [dict get $straps $net,M9] {
        lassign $rect x1 y1 x2 y2
        if {$x1 >= [lindex $box 0] && $x2 <= [lindex $box 2] && $y1 <= [lindex $box 1] && $y2 >= [lindex $box 3]} {
          incr landed
        }
      }
      if {!$landed} {
        error "bump $bump ($net at $x, $y um) crosses no M9 strap of $net"
      }
      set fewest [expr {$fewest eq "" ? $landed : min($fewest, $landed)}]
      incr bumps
    }
    close $channel
    if {!$bumps} {
      error "no bump in $::env(BUMPS)"
    }
    puts "bumps: $bumps, each crossing at least $fewest M9 straps of its net"
  }

  liberty {
    quiet "read_liberty $::env(VIEW_FILE)"
    set cells [get_lib_cells -quiet */$design]
    if {[llength $cells] != 1} {
      error "the model holds [llength $cells] cells named $design"
    }
    set library [[[lindex $cells 0] liberty_library] name]
    set file_name [file rootname [file tail $::env(VIEW_FILE)]]
    if {$library ne $file_name} {
      error "$::env(VIEW_FILE) holds library $library, not $file_name"
    }
    set names {}
    set ports [[lindex $cells 0] liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} {
        continue
      }
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend names [[$members next] name]
        }
        $members finish
      } else {
        lappend names [$port name]
      }
    }
    $ports finish
    write_ports $names $out/ports_$file_name.txt
  }

  netlist {
    read_netlist
    set block [ord::get_db_block]
    set physical 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match DECAP* [$master getName]]} {
        incr physical
      }
    }
    if {$physical} {
      error "the netlist holds $physical cells without logic"
    }
    puts "[llength [$block getInsts]] instances, none without logic"
    write_ports [lmap bterm [$block getBTerms] {$bterm getName}] $out/ports_netlist.txt
  }

  sdc {
    read_netlist
    quiet "read_sdc $::env(SDC_FILE)"
    if {![check_setup -verbose]} {
      error "$::env(SDC_FILE) leaves endpoints unconstrained or registers unclocked"
    }
    puts "[file tail $::env(SDC_FILE)] read on $::env(VIEW_FILE)"
  }

  default {
    error "no view $view"
  }
}
