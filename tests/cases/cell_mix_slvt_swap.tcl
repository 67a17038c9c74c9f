# The cell-mix check must fail on this layout edit: two cells in every five
# are swapped to their SLVT twins, which share the footprint.
set db [ord::get_db]
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base vt]} {
    continue
  }
  if {[incr index] % 5 < 2} {
    $inst swapMaster [$db findMaster ${base}SL]
  }
}
