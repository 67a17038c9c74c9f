# the slice's own view at each corner after the first
foreach timing_corner [lrange $corners 1 end] {
  read_liberty -corner $timing_corner [string map [list _SS.lib _$timing_corner.lib] $::env(SLICE_LIB)]
}
