# slice chains pass straight through the top, as the RTL wires them; checked
# before port buffers are added
proc check_slice_chains {} {
  foreach inst [slice_instances] index {0 1 2 3 4 5 6 7} {
    for {set chain 0} {$chain < $::slice_chains} {incr chain} {
      set bit [expr {$::slice_chains * $index + $chain}]
      foreach {pin port} [list scan_in\[$chain\] $::scan_inputs\[$bit\] scan_out\[$chain\] $::scan_outputs\[$bit\]] {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getBTerms] ne [list [$::block findBTerm $port]]} {
          error "[$inst getName]/$pin is not wired to $port alone"
        }
      }
    }
  }
}

# Out along the upper half of a band of the spine and back along its lower
# half, so that a chain starts and ends at the west edge.
proc out_and_back {entries} {
  set by_y [lsort -integer -index 2 $entries]
  set half [expr {[llength $by_y] / 2}]
  set out [lsort -integer -index 1 [lrange $by_y $half end]]
  set back [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  return [lmap entry [concat $out $back] {lindex $entry 0}]
}

# A chain that ended on a synchronizer's first stage would give the scan output
# a crossing of its own, so such a flop moves one place up.
proc end_off_synchronizer {order} {
  if {[string match {*.stage?0?*} [string map {\\ {}} [[lindex $order end] getName]]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  return $order
}

proc chain_length {order} {
  set length 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lassign [inst_center $from] x1 y1
    lassign [inst_center $to] x2 y2
    incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return [microns $length]
}

proc stitch {bit order} {
  if {[llength $order] > $::max_chain} {
    error "scan chain $bit would hold [llength $order] flops, over $::max_chain"
  }
  set port "$::scan_outputs\[$bit\]"
  stitch_chain $order "$::scan_inputs\[$bit\]" $port $::scan_enable

  # the last flop reaches its port through a buffer beside the port
  set bterm [$::block findBTerm $port]
  set chain_end [$bterm getNet]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_port_buffer] scan_out_buffer_$bit]
  set port_net [odb::dbNet_create $::block scan_out_port_$bit]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $chain_end
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [[$bterm getBBox] xCenter] [[$bterm getBBox] yCenter]
  $buffer setPlacementStatus PLACED
  puts [format "scan chain %d: %d flops, %.0f um" $bit [llength $order] [chain_length $order]]
}

# the top's own chains by location
proc stitch_top_chains {} {
  set pclk_flops {}
  foreach cell [all_registers -clock pclk -cells] {
    dict set pclk_flops [[sta::sta_to_db_inst $cell] getName] 1
  }
  set clk_entries {}
  set pclk_entries {}
  foreach inst [scan_flops] {
    lassign [inst_center $inst] x y
    if {[dict exists $pclk_flops [$inst getName]]} {
      lappend pclk_entries [list $inst $x $y]
    } else {
      lappend clk_entries [list $inst $x $y]
    }
  }

  # clk chains, one to each band of equal flop count across the spine
  set by_y [lsort -integer -index 2 $clk_entries]
  set count [llength $by_y]
  set bands [llength $::clk_chains]
  foreach bit $::clk_chains band [lsearch -all $::clk_chains *] {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    stitch $bit [end_off_synchronizer [out_and_back [lrange $by_y $first $last]]]
  }

  # pclk chain
  stitch $::pclk_chain [end_off_synchronizer [out_and_back $pclk_entries]]
}
