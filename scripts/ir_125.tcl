source flow/common/open.tcl

set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY)
set out $::env(IR_OUT)
file mkdir $out

# full-load power of the cells
# Activity comes from the workload's SAIF where one is given: the nets that the
# simulator dumped right under IR_SAIF_SCOPE, a list of the SAIF's instance
# names from the bench down to this level. The simulator writes each net once,
# and the timer's SAIF reader matches pins only, so every pin of a net gets
# the net's toggles. Without a SAIF the inputs toggle in half of the cycles,
# as random data at one beat a cycle does, and the timer propagates that.
if {[info exists ::env(IR_SAIF)] && $::env(IR_SAIF) ne ""} {
  set source "SAIF [file tail $::env(IR_SAIF)]"
  set scope [split $::env(IR_SAIF_SCOPE) " "]
  set channel [open $::env(IR_SAIF)]
  set scopes {}
  set in_nets 0
  set tick_ps 1.0
  set duration_ps 0.0
  set saif_nets 0
  set matched 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> name high toggles]} {
      if {$scopes ne $scope} {
        continue
      }
      incr saif_nets
      set net [get_nets -quiet [string map {\\. .} $name]]
      if {[llength $net] != 1} {
        set net [get_nets -quiet [string map {\\ {}} $name]]
      }
      if {[llength $net] != 1} {
        continue
      }
      set pins [get_pins -quiet -of_objects $net]
      if {[llength $pins] == 0} {
        continue
      }
      incr matched
      set_power_activity -pins [lmap pin $pins {get_full_name $pin}] \
        -density [expr {$toggles / $duration_ps}] -duty [expr {$high * $tick_ps / $duration_ps}]
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend scopes $name
    } elseif {$line eq "(NET"} {
      set in_nets 1
    } elseif {$line eq ")"} {
      if {$in_nets} {
        set in_nets 0
      } else {
        set scopes [lrange $scopes 0 end-1]
      }
    } elseif {[regexp {^\(TIMESCALE (\d+) (\w+)\)$} $line -> number unit]} {
      set tick_ps [expr {$number * [dict get {fs 1e-3 ps 1.0 ns 1e3 us 1e6} $unit]}]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> ticks]} {
      set duration_ps [expr {$ticks * $tick_ps}]
    }
  }
  close $channel
  if {$duration_ps <= 0 || $saif_nets == 0} {
    error "$::env(IR_SAIF) has no duration or no nets under $::env(IR_SAIF_SCOPE)"
  }

  # A net that the SAIF misses would take the timer's default activity, so
  # the check stops where the SAIF reaches under 95% of the nets.
  set design_nets [llength [get_nets *]]
  set matched_pct [expr {100.0 * $matched / max(1, $design_nets)}]
  append source [format " (%d of %d nets)" $matched $design_nets]
  if {$matched_pct < 95.0} {
    error [format "the SAIF gives activity to %d of %d nets (%.1f%%)" $matched $design_nets $matched_pct]
  }
} else {
  set source vectorless
  set_power_activity -input -activity 0.5 -duty 0.5
}

set watts {}
foreach cell [get_cells *] {
  dict set watts [get_full_name $cell] [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
}

# SRAMs
# The SRAM Liberty carries no usable power, so each SRAM draws the
# specification's figure, weighted by the share of cycles in which it is
# selected. That share is taken as the sum of its read and write enable
# duties, at most 1, since a read and a write may fall in the same cycle.
set sram_selected_mw 1.5
set sram_deselected_mw 0.05
set sram_count 0
set sram_mw 0.0
foreach cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  set selected 0.0
  foreach pin_name {ren_in wen_in} {
    set pin [get_pins -of_objects $cell -filter "name == $pin_name"]
    set selected [expr {$selected + [lindex [get_property $pin activity] 1]}]
  }
  set selected [expr {min(1.0, $selected)}]
  set milliwatts [expr {$sram_selected_mw * $selected + $sram_deselected_mw * (1.0 - $selected)}]
  dict set watts [get_full_name $cell] [expr {$milliwatts / 1000.0}]
  set sram_mw [expr {$sram_mw + $milliwatts}]
  incr sram_count
}

# slices at the top
# A slice's Liberty is a timing model without power, so every copy draws the
# full-load power that the slice's own run found.
set slice_count 0
foreach cell [get_cells -filter "ref_name == gba_slice" *] {
  dict set watts [get_full_name $cell] [expr {$::env(IR_SLICE_MW) / 1000.0}]
  incr slice_count
}

set full_load_mw 0.0
dict for {name power} $watts {
  set full_load_mw [expr {$full_load_mw + 1000.0 * $power}]
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
}

# layer resistances
# The kit's technology LEF has none. The platform's wire values, with M8 and
# M9 as the kit script sets them, are read back from the database per square.
set resistances {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend resistances "$layer [format %.3f [[$tech findLayer $layer] getResistance]]"
}

# supply pins
# An instance whose supply pin is on no net draws no current in the analysis,
# so every such instance fails the check.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# sources
# The slice is fed over its M9 pins, which are all of its M9. The top is fed
# at the bump pads of the bump map, as the cluster's drop analysis is, and
# carries every slice as a load on that slice's M9 pins.
if {$::env(IR_FEED) ne "pins"} {
  source scripts/bump_feed.tcl
  set pads [bump_pads $::env(IR_FEED) $::env(IR_PAD_UM) $::env(IR_CONTACT_UM) [dict create VDD $supply VSS 0.0]]
}
if {[info exists ::env(IR_EXTRA)] && $::env(IR_EXTRA) ne ""} {
  source $::env(IR_EXTRA)
}

set results {}
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  set options [list -net $net -voltage_file $out/$net.voltage.csv]
  if {$::env(IR_FEED) eq "pins"} {
    lappend options -source_type FULL
    set feed_words "every M9 shape"
  } else {
    set count [write_bump_sources $pads $net $volts $out/$net.sources.csv]
    lappend options -vsrc $out/$net.sources.csv
    set feed_words "$count pads of $::env(IR_PAD_UM) um"
  }
  analyze_power_grid {*}$options

  # worst drop over every instance pin on the net
  set channel [open $out/$net.voltage.csv]
  set header [split [gets $channel] ","]
  set voltage_column [lsearch -regexp $header {(?i)voltage}]
  set instance_column [lsearch -regexp $header {(?i)instance}]
  set worst -1.0
  set worst_at ""
  set rows 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ","]
    set drop [expr {abs([lindex $fields $voltage_column] - $volts)}]
    incr rows
    if {$drop > $worst} {
      set worst $drop
      set worst_at [string trim [lindex $fields $instance_column]]
    }
  }
  close $channel
  if {!$rows} {
    error "analyze_power_grid gave no voltages for $net"
  }
  dict set results $net [list [expr {100.0 * $worst / $supply}] [expr {1000.0 * $worst}] $worst_at $feed_words]
}

# report and one line for the verdict
set report [open $out/ir_125.rpt w]
puts $report "static IR of $design at $scale times full load, [file tail $::env(STAGE_INPUT)]"
puts $report "power source: $source"
puts $report [format "full-load power %.2f mW, of which %d SRAMs %.2f mW and %d slices %.2f mW each" \
  $full_load_mw $sram_count $sram_mw $slice_count [expr {$slice_count ? $::env(IR_SLICE_MW) : 0.0}]]
puts $report [format "analysed at %.2f mW, supply %.3f V" [expr {$scale * $full_load_mw}] $supply]
puts $report "sheet resistance (ohm): [join $resistances {, }]"
puts $report "supply pins on no net: [llength $loose] [lrange $loose 0 9]"
dict for {net result} $results {
  lassign $result percent millivolts at feed_words
  puts $report [format "%s fed at %s: worst drop %.3f%% (%.2f mV) at %s" $net $feed_words $percent $millivolts $at]
}
close $report

set source_word [expr {$source eq "vectorless" ? "vectorless" : "saif:[file tail $::env(IR_SAIF)]"}]
set channel [open $out/ir_125.result w]
puts $channel [format "level %s database %s source %s full_load_mw %.3f vdd_pct %.4f vss_pct %.4f loose_supply_pins %d" \
  $design [file tail $::env(STAGE_INPUT)] $source_word $full_load_mw [lindex [dict get $results VDD] 0] [lindex [dict get $results VSS] 0] \
  [llength $loose]]
close $channel
