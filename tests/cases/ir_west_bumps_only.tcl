# A bump map that kept only its westmost column: every other bump of the top
# is dropped as a source, so that the slices in the east are fed across the
# whole die and the drop must exceed the limit.
set west [tcl::mathfunc::min {*}[lmap pad $pads {lindex $pad 1}]]
set pads [lmap pad $pads {
  if {[lindex $pad 1] > $west + 20.0} continue
  set pad
}]
