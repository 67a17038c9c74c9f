# The kit holds two versions of some libraries (SIMPLE RVT at FF). Only the
# version that sign-off reads is read, since a second one read into the same
# session replaces the first one's delays.
set kit_library_versions {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc kit_library {group vt corner} {
  set version [dict get $::kit_library_versions $group]
  set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib
  if {$group ne "SEQ"} {
    append name .gz
  }
  set path $::env(PLATFORM_DIR)/lib/NLDM/$name
  if {![file exists $path]} {
    error "the kit has no library $path"
  }
  return $path
}
