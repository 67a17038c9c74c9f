set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] liberty.tcl]

# layouts, unless a database brought them
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
}

# One corner a session, SS (0.63 V, 100 C) unless CORNER names TT or FF,
# since a session with several gives every view the slow clock-to-output.
# The routed stages set CORNERS instead, so that setup and hold are repaired
# in one session, and no view is written from such a session.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [list $corner]
set corner_option {}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  set corner [lindex $corners 0]
  define_corners {*}$corners
}
foreach timing_corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $timing_corner]
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$corner_option [kit_library $group $vt $timing_corner]
    }
  }
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
  foreach lib $block_libs {
    read_liberty {*}$corner_option $lib
  }
}

# wires
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops any drop analysis on
# the grid. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# cells kept out of repair
set_dont_use [get_lib_cells $dont_use_cells]
