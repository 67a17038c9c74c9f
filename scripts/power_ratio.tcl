# specification's limits, as shares of full load
set limits {idle 0.12 partial 0.35}
set min_annotated 95.0

proc read_result {file} {
  set result [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\w+) (.*)$} $line -> key value]} {
      dict set result $key $value
    }
  }
  close $channel
  foreach key {workload stage annotated_pct standard_cell_mw} {
    if {![dict exists $result $key]} {
      error "$file has no $key"
    }
  }
  return $result
}

lassign $argv workload_file full_file
if {[catch {
  set load [read_result $workload_file]
  set full [read_result $full_file]
} message]} {
  puts "FAIL power_ratio: $message"
  exit 1
}

set workload [dict get $load workload]
set name ${workload}_power_ratio
if {![dict exists $limits $workload]} {
  puts "FAIL $name: no limit for the workload $workload"
  exit 1
}
set limit [dict get $limits $workload]
set problems {}
if {[dict get $full workload] ne "sustained"} {
  lappend problems "full load comes from [dict get $full workload], not the sustained run"
}
if {[dict get $load stage] ne [dict get $full stage]} {
  lappend problems "the two results come from [dict get $load stage] and [dict get $full stage] netlists"
}
foreach result [list $load $full] {
  if {[dict get $result annotated_pct] < $min_annotated} {
    lappend problems "[dict get $result workload] has activity on [dict get $result annotated_pct]% of pins"
  }
}

set load_mw [dict get $load standard_cell_mw]
set full_mw [dict get $full standard_cell_mw]
set ratio [expr {$full_mw > 0 ? $load_mw / $full_mw : 1.0}]
if {$ratio > $limit} {
  lappend problems [format "%.1f%% is over the limit" [expr {100 * $ratio}]]
}

set stage [dict get $load stage]
set note [expr {$stage eq "routed" ? "routed netlists" : "placed netlists, an estimate until the levels are routed"}]
set figure [format "%s %.3f mW of full load %.3f mW, %.2f%% (limit %.0f%%), %s" \
  $workload $load_mw $full_mw [expr {100 * $ratio}] [expr {100 * $limit}] $note]
if {[llength $problems]} {
  puts "FAIL $name: $figure; [join $problems {; }]"
  exit 1
}
puts "PASS $name: $figure"
