set srams_per_slice {u_in_fifo 6 u_out_fifo 4}

set failures 0
set summaries {}
proc fail {message} {
  global failures
  puts "FAIL sram_enables: $message"
  incr failures
}

proc plain {path} {
  string map {\\ {} " " {}} $path
}

foreach argument $argv {
  lassign [split $argument =] run log
  if {[catch {open $log} channel]} {
    fail "$run: no log ($log)"
    continue
  }
  set passed 0
  set slices [dict create]
  set srams [dict create]
  while {[gets $channel line] >= 0} {
    if {$line eq "BENCH PASS"} {
      set passed 1
    } elseif {[regexp {^SLICE_ACCESSES (.*)\.u_access_count beats_in (\d+) rows_out (\d+) empty (\S+)$} $line -> path beats rows empty]} {
      dict set slices [plain $path] [list $beats $rows $empty]
    } elseif {[regexp {^SRAM_ENABLES (.*)\.u_enable_count reads (\d+) writes (\d+) unknown (\d+)$} $line -> path reads writes unknown]} {
      dict set srams [plain $path] [list $reads $writes $unknown]
    }
  }
  close $channel

  if {!$passed} {
    fail "$run: the bench did not pass ($log), so its counts are not judged"
    continue
  }
  if {[dict size $slices] == 0} {
    fail "$run: no slice counts in $log"
    continue
  }

  # each SRAM against the accesses of its own slice and FIFO
  set enables 0
  set accesses 0
  set faults {}
  dict for {slice counts} $slices {
    lassign $counts beats rows empty
    if {$empty ne "1"} {
      lappend faults "$slice is not empty at the end, so its reads cannot be counted"
    }
    # The input FIFO is written once for each beat taken at the link, the
    # output FIFO once for each row given out. Every run drains, so each FIFO
    # is read as often as it is written.
    dict for {fifo count} $srams_per_slice {
      set expected [expr {$fifo eq "u_in_fifo" ? $beats : $rows}]
      set prefix $slice.$fifo.
      set found 0
      dict for {sram sram_counts} $srams {
        if {![string equal -length [string length $prefix] $prefix $sram]} {
          continue
        }
        incr found
        lassign $sram_counts reads writes unknown
        incr enables [expr {$reads + $writes}]
        incr accesses [expr {2 * $expected}]
        foreach kind {reads writes} {
          set extra [expr {[set $kind] - $expected}]
          if {$extra > 0} {
            lappend faults "$sram: $extra $kind more than the $expected accesses"
          } elseif {$extra < 0} {
            lappend faults "$sram: [expr {-$extra}] $kind fewer than the $expected accesses"
          }
        }
        if {$unknown > 0} {
          lappend faults "$sram: enable unknown at $unknown edges after reset"
        }
      }
      if {$found != $count} {
        lappend faults "$slice.$fifo: $found SRAMs counted, $count expected"
      }
    }
  }

  set sram_count [dict size $srams]
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
      puts "  $run: $fault"
    }
    if {[llength $faults] > 10} {
      puts "  $run: [expr {[llength $faults] - 10}] more"
    }
    fail "$run: [llength $faults] faults over $sram_count SRAMs"
  } else {
    lappend summaries "$run $sram_count SRAMs, $enables enables for $accesses accesses"
  }
}

if {$failures == 0} {
  puts "PASS sram_enables: [join $summaries {; }], no enable without an access"
}
exit [expr {$failures ? 1 : 0}]
