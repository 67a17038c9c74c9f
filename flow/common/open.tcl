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

# timer settings from the clock tree on
proc time_as_signoff {} {
  if {[info exists ::env(TIMER_SETTINGS)]} {
    source $::env(TIMER_SETTINGS)
  }
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  time_as_signoff
}

# routed parasitics, extracted from the DEF as sign-off extracts them
proc extract_routed {def spef} {
  set lefs $::block_lefs
  foreach macro $::macro_masters {
    lappend lefs $::env(PLATFORM_DIR)/lef/$macro.lef
  }
  set log [file rootname $spef].extract.log
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_LEFS=$lefs EXTRACT_SPEF=$spef {*}$::env(EXTRACT_RUN) \
                flow/common/extract.tcl > $log 2>@1} message]} {
    error "extraction of $def failed, see $log: $message"
  }
  if {![file exists $spef]} {
    error "extraction of $def wrote no $spef, see $log"
  }
}

# A constraint that names nothing, or an endpoint that none reaches, stops
# the stage. Output budgets against a reference pin are recorded on the way.
source [file join [file dirname [info script]] port_budgets.tcl]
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
