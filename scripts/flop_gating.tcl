# specification's targets
set spec_gated_share 0.95
set spec_gate_level 2

set platform $::env(PLATFORM_DIR)
source flow/common/liberty.tcl
set level $::env(GATING_LEVEL)
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [kit_library $group $vt SS]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$level eq "gba_cluster"} {
  read_liberty $::env(GATING_SLICE_LIB)
}
read_verilog $::env(GATING_NETLIST)
link_design $level

proc ref {cell} {
  get_property $cell ref_name
}

proc input_pins {cell} {
  get_pins -of_objects $cell -filter "direction == input"
}

proc clock_pin {cell} {
  foreach pin [input_pins $cell] {
    if {[lindex [split [get_full_name $pin] /] end] eq "CLK"} {
      return $pin
    }
  }
  return {}
}

# The cells between a clock pin and its root, nearest the pin first, and the
# port where the walk ended, or the cell that stopped it. Buffers and
# inverters are passed, and a gate is passed through its CLK pin.
proc clock_path {pin} {
  set cells {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      return [list $cells "an unconnected pin"]
    }
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports]} {
      return [list $cells [get_full_name [lindex $ports 0]]]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return [list $cells "a net with [llength $drivers] drivers"]
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    lappend cells $cell
    set inputs [input_pins $cell]
    set clock [clock_pin $cell]
    if {[llength $clock] == 1} {
      set pin $clock
    } elseif {[llength $inputs] == 1} {
      set pin [lindex $inputs 0]
    } else {
      return [list $cells "[ref $cell] [get_full_name $cell]"]
    }
  }
}

proc is_gate {cell} {
  string match ICG* [ref $cell]
}

if {[info exists ::env(GATING_CASE)] && $::env(GATING_CASE) ne ""} {
  source $::env(GATING_CASE)
}

set failures 0
proc result {ok name detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

# flops of this level behind one of its gates
# Each flop's clock net is judged once, since flops share their nets.
set flops 0
set gated 0
set ungated {}
set net_gated [dict create]
set gate_count 0
foreach cell [get_cells *] {
  if {[is_gate $cell]} {
    incr gate_count
  }
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [ref $cell]]} {
    continue
  }
  incr flops
  set clock [clock_pin $cell]
  set net [get_full_name [get_nets -of_objects $clock]]
  if {![dict exists $net_gated $net]} {
    lassign [clock_path $clock] cells root
    set behind_gate 0
    foreach path_cell $cells {
      if {[is_gate $path_cell]} {
        set behind_gate 1
      }
    }
    dict set net_gated $net $behind_gate
  }
  if {[dict get $net_gated $net]} {
    incr gated
  } else {
    lappend ungated [get_full_name $cell]
  }
}
set share [expr {$flops ? double($gated) / $flops : 0.0}]
result [expr {$flops > 0 && $share >= $spec_gated_share}] ${level}_gated_flops \
  [format "%d of %d flops behind its %d clock gates, %.1f%% (limit %.0f%%)" \
    $gated $flops $gate_count [expr {100 * $share}] [expr {100 * $spec_gated_share}]]
if {[llength $ungated]} {
  set shown [join [lrange [lsort $ungated] 0 5] ", "]
  set more [expr {[llength $ungated] > 6 ? " and [expr {[llength $ungated] - 6}] more" : ""}]
  puts "  clocked without a gate: $shown$more"
}

# each slice's gate at the top
if {$level eq "gba_cluster"} {
  set slices [lsort [lmap cell [get_cells -filter "ref_name == gba_slice" *] {get_full_name $cell}]]
  if {[llength $slices] != 8} {
    result 0 slice_gate_level "[llength $slices] gba_slice instances, expected 8"
  }
  set worst 0
  set problems {}
  foreach slice $slices {
    lassign [clock_path [get_pins $slice/clk]] cells root
    set from_root [lreverse $cells]
    set gate_level 0
    for {set index 0} {$index < [llength $from_root]} {incr index} {
      if {[is_gate [lindex $from_root $index]]} {
        set gate_level [expr {$index + 1}]
        break
      }
    }
    set chain [join [concat [list $root] [lmap cell $from_root {ref $cell}] [list $slice/clk]] " > "]
    puts "  $slice: gate at level $gate_level of [llength $cells], $chain"
    if {$root ne "clk"} {
      lappend problems "$slice is clocked from $root"
    } elseif {$gate_level == 0} {
      lappend problems "$slice has no gate"
    } elseif {$gate_level > $spec_gate_level} {
      lappend problems "$slice is gated at level $gate_level"
    }
    set worst [expr {max($worst, $gate_level)}]
  }
  set detail "deepest slice gate at level $worst from the clk port (limit $spec_gate_level)"
  if {[llength $problems]} {
    append detail "; [join $problems {; }]"
  }
  result [expr {[llength $problems] == 0}] slice_gate_level $detail
}

exit [expr {$failures ? 1 : 0}]
