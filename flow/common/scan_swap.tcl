source flow/common/open.tcl

# Every DFFHQN flop becomes the SDFH of the same size and threshold, under its
# own name. The masters differ in pin count, so each flop is rebuilt rather
# than swapped in place. SE and SI hold a tie until the chains are stitched
# after placement.
lassign $scan_tie tie_master tie_pin
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] scan_tie]
[$tie findITerm $tie_pin] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFH$size] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  foreach pin {SE SI} {
    [$scan_flop findITerm $pin] connect $tie_net
  }
  incr swapped
}
set_dont_touch [get_nets scan_tie_low]
puts "scan swap: $swapped flops"

# no other register may stay outside the chains
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "register [$inst getName] ($master) has no scan twin"
  }
}

global_connect
write_db $results/2_scan.odb
