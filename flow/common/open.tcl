set design $::env(DESIGN)
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

set macro_masters {}
set block_lefs {}
set block_libs {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_* SDF* ICG*}
source $::env(FLOW_SETTINGS)

set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
  source [file join [file dirname [info script]] kit.tcl]
} else {
  source [file join [file dirname [info script]] kit.tcl]
  read_verilog $stage_input
  link_design $design
}

# Port budgets count from the register nearest the mean clock arrival, so on
# a routed layout the parasitics are read before the constraints, as sign-off
# does, or another register may be chosen.
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
}

# A constraint that names nothing, or an endpoint that none reaches, stops
# the stage.
tee -variable sdc_messages "read_sdc $::env(SDC_FILE)"
if {[regexp -line {^.*not found.*$} $sdc_messages missing]} {
  error "constraints name an object that the design lacks: $missing"
}
if {![check_setup -verbose]} {
  error "constraints leave endpoints unconstrained or registers unclocked"
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
