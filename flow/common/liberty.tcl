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

# The kit's clock gate (ICGx*_ASAP7_75t_R) has a falling arc from CLK to GCLK
# under the condition (ENA) + (!ENA * SE). Once SE is held at 1, OpenSTA takes
# that condition as true and disables the gate's arc without a condition, which
# carries the rising edge, so no register behind a gate is clocked in shift.
# The condition is removed in a run-time copy of the sequential library, as
# sign-off times the gates. The router's own timer keeps the arc either way.
proc read_sequential_library {vt corner folder} {
  set kit_file [kit_library SEQ $vt $corner]
  set channel [open $kit_file]
  set text [read $channel]
  close $channel
  set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} {
    error "$kit_file holds no clock gate arc under (ENA) + (!ENA * SE)"
  }
  file mkdir $folder
  set copy $folder/[file tail $kit_file]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}
