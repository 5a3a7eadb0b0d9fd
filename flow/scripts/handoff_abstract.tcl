source [file dirname [info script]]/reports.tcl

set view $::env(HANDOFF_VIEW)
set mode $::env(HANDOFF_MODE)
set level $::env(HANDOFF_LEVEL)
set work $::env(HANDOFF_WORK)
set out $::env(HANDOFF_OUT)

# The views are timed from a copy of the SDC without set_driving_cell, because write_timing_model counts a
# port's driver into every arc, the clock ports' into all of them.
set file [open $::env(HANDOFF_SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell .*$} [read $file] {}]
close $file
if {[string first set_driving_cell $constraints] >= 0} {
  utl::error FLW 951 "$::env(HANDOFF_SDC) sets a driving cell that the filter leaves in"
}
set sdc $work/${level}_${view}_$mode.sdc
set file [open $sdc w]
puts $file $constraints
close $file

# One corner a session, because with several loaded every view gets the slow clock-to-output. The SPEF is
# read again after the SDC, because the port loads that the SDC sets are timed wrongly until then.
set corners [list $view]
source [file dirname [info script]]/handoff_load.tcl
if {$mode eq "shift"} {
  hold_scan_enable_at_flops
}
read_spef -corner $view $::env(HANDOFF_SPEF)

write_timing_model -library_name ${level}_$view $work/${level}_${view}_$mode.lib
if {$view eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
