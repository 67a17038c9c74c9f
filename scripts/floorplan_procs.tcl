set passes 0
set failures 0
proc result {name ok detail} {
  global passes failures
  if {$ok} {
    puts "PASS $name: $detail"
    incr passes
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

proc finish {} {
  puts "check_floorplan: $::passes passed, $::failures failed"
  exit [expr {$::failures > 0}]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc layer_number {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

# routing limits and goals of a sign-off limits file, goals as
# {figure {min|max value}}
proc read_limits {path} {
  set limits {}
  set figure ""
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*\[} $line]} {
      set figure ""
    } elseif {[regexp {^\s*(top_layer|top_supply_layer)\s*=\s*"(\S+)"} $line -> key value]} {
      dict set limits $key $value
    } elseif {[regexp {^\s*figure\s*=\s*"(\S+)"} $line -> name]} {
      set figure $name
    } elseif {$figure ne "" && [regexp {^\s*(min|max)\s*=\s*([-+.0-9eE]+)} $line -> bound value]} {
      dict set limits $figure $bound $value
    }
  }
  close $channel
  return $limits
}

# first matching pattern of pin_sides
proc pin_side {name} {
  foreach {pattern side} $::pin_sides {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return none
}

# standard cells within a halo of the given blocks
proc cells_near {blocks halo_x halo_y} {
  set intruders {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $blocks {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo_x * $::dbu && [$box xMin] < [$keep xMax] + $halo_x * $::dbu \
          && [$box yMax] > [$keep yMin] - $halo_y * $::dbu && [$box yMin] < [$keep yMax] + $halo_y * $::dbu} {
        lappend intruders [$inst getName]
      }
    }
  }
  return $intruders
}

# distance of every standard cell to the nearest tap in its row, as
# {cells worst_um names_beyond_reach}
proc tap_distances {reach} {
  set taps {}
  set far {}
  set cells 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
  }
  set worst 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest 1e12
    if {[dict exists $taps [$box yMin]]} {
      foreach tap_x [dict get $taps [$box yMin]] {
        set nearest [expr {min($nearest, abs($tap_x - $x))}]
      }
    }
    set worst [expr {max($worst, [um $nearest])}]
    if {[um $nearest] > $reach} {
      lappend far [$inst getName]
    }
  }
  return [list $cells $worst $far]
}

# scan paths: buffers are allowed between flops
proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}]
}

# the next scan flop, block scan input or the given port behind a net
proc next_hop {net port} {
  set front [list $net]
  for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return [list port $port]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          return [list flop $inst]
        }
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          return [list block $iterm]
        }
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return [list none ""]
}
