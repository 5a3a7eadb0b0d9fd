set view $::env(CHANNEL_VIEW)
set libraries [dict get {slow CHANNEL_SLOW_LIBS typ CHANNEL_TYPICAL_LIBS fast CHANNEL_FAST_LIBS} $view]
set build $::env(CHANNEL_BUILD_DIR)

source $::env(PLATFORM_TCL)
foreach lib $::env($libraries) {
  read_liberty $lib
}

# the views are timed from a copy of the SDC without set_driving_cell, because write_timing_model counts
# a port's driver into every arc, the clock ports' into all of them. The top times its own drivers.
set ::env(HDM_ABSTRACT) 1
set file [open $::env(CHANNEL_FUNC_SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell .*$} [read $file] {}]
close $file
set sdc $build/hdm_channel_$view.sdc
set file [open $sdc w]
puts $file $constraints
close $file
if {$::env(CHANNEL_ABSTRACT) eq "routed"} {
  # the routed block's arcs carry its own clock tree. The SPEF is read again after the SDC, because
  # the port loads that the SDC sets are timed wrongly until then.
  read_db $build/6_final.odb
  set ::clock_tree_built 1
  read_spef $build/8_eco.spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $build/8_eco.spef
} else {
  # the placed block has ideal clocks, so its arcs leave out the tree that clock tree synthesis will add.
  read_db $build/6_dpl.odb
  read_sdc $sdc
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}

write_timing_model -library_name hdm_channel_$view $build/hdm_channel_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/hdm_channel.lef
}
