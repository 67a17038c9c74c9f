# SRAMs by master, input and output FIFO by instance name
proc find_srams {pattern count} {
  global block sram_master
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "found [llength $found] SRAMs matching $pattern, expected $count"
  }
  return [lsort -dictionary $found]
}
set input_srams [find_srams $input_fifo_srams $input_fifo_count]
set output_srams [find_srams $output_fifo_srams $output_fifo_count]

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# Each pair faces a shared logic channel with its pin edges (left edge in R0),
# so the western SRAM of a pair is mirrored. Pairs stand back to back, and the
# outer ones are flush with the core edge so that no short rows are left
# beside them.
set pairs [expr {$input_fifo_count / 2}]
set channel [expr {$site_width * floor(($core_width - 2 * $pairs * $sram_width) / $pairs / $site_width)}]
if {$channel < $min_channel} {
  error "SRAM channel of $channel um is below $min_channel um"
}
set pair_x {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set west [expr {$core_lx + $pair * (2 * $sram_width + $channel)}]
  set east [expr {$west + $sram_width + $channel}]
  if {$pair == $pairs - 1} {
    set east [expr {$core_ux - $sram_width}]
  }
  lappend pair_x $west $east
}

# input FIFO under the link band, output FIFO above the south band
# The output pairs stand under the outer input pairs, leaving the middle free
# for the control logic around the clock pin.
set input_y [expr {$row_height * floor(($core_uy - $link_band - $sram_height) / $row_height)}]
set output_y [expr {$row_height * ceil(($core_ly + $output_band) / $row_height)}]
set output_x [concat [lrange $pair_x 0 1] [lrange $pair_x end-1 end]]

proc place_pairs {names xs y} {
  foreach name $names x $xs orient [lrepeat [expr {[llength $names] / 2}] MY R0] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }
}
place_pairs $input_srams $pair_x $input_y
place_pairs $output_srams $output_x $output_y
puts [format "SRAM channels %.3f um, input row at %.3f um, output row at %.3f um" $channel $input_y $output_y]
