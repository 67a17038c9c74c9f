# Link-path record: the flat path through chosen link pins of chosen copies,
# with the clock path expanded, and each copy's reference register of the
# slice's frame. Run inside scripts/flat_timing.tcl (FLAT_EXTRA) for one mode
# and corner; LINK_PINS lists "copy pin check" lines (check: setup or hold).
set link_out $::env(LINK_OUT)
file mkdir [file dirname $link_out]

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# the loads inside the copy at a slice input pin
proc link_leaves {copy port} {
  set net [get_nets -quiet [escaped $copy/$port]]
  if {$net eq ""} {
    error "no net at $copy/$port"
  }
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    if {[string first "$copy/" [get_full_name $pin]] == 0} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    error "no leaf pin inside $copy at $port"
  }
  return $found
}

set wanted {}
set channel [open $::env(LINK_PINS)]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} {
    lappend wanted $line
  }
}
close $channel

set report [open $link_out w]
foreach line $wanted {
  lassign $line copy port check
  set side [expr {$check eq "setup" ? "max" : "min"}]
  puts $report "### $copy $port $check"
  set leaves [link_leaves $copy $port]
  with_output_to_variable text {
    report_checks -through $leaves -path_delay $side -format full_clock_expanded \
      -fields {input_pins} -digits 3
  }
  puts $report $text
}

# each copy's slice reference register and clock pin: early and late arrival
if {![info exists ::env(LINK_REFERENCE)] || $::env(LINK_REFERENCE) eq ""} {
  error "LINK_REFERENCE names no slice reference register"
}
foreach slice $slices {
  set name [get_full_name $slice]
  foreach {what pin_name} [list reference $name/$::env(LINK_REFERENCE) clock $name/clk] {
    set pin [get_pins [escaped $pin_name]]
    puts $report [format "@@@ %s %s %s early %.3f late %.3f" $name $what $pin_name \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
close $report
puts "link paths: [llength $wanted] paths written to $link_out"
