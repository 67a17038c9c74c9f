# A bump map that kept only its westmost column: every other feed point of the
# top is dropped, so that the slices in the east are fed across the whole die
# and the drop must exceed the limit.
dict for {net points} $feed {
  set west [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
  dict set feed $net [lmap point $points {
    if {[lindex $point 0] > $west + 20.0} continue
    set point
  }]
}
