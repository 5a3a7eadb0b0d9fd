source [file dirname [info script]]/../scripts/reports.tcl

set view $::env(CHANNEL_VIEW)
set mode $::env(CHANNEL_VIEW_MODE)
set libraries [dict get {slow CHANNEL_SLOW_LIBS typ CHANNEL_TYPICAL_LIBS fast CHANNEL_FAST_LIBS} $view]
set build $::env(CHANNEL_BUILD_DIR)

source $::env(PLATFORM_TCL)
foreach lib $::env($libraries) {
  read_liberty $lib
}

# the views are timed from a copy of the SDC without set_driving_cell, because write_timing_model counts
# a port's driver into every arc, the clock ports' into all of them. The top times its own drivers.
set ::env(HDM_ABSTRACT) 1
set file [open [dict get [list func $::env(CHANNEL_FUNC_SDC) shift $::env(CHANNEL_SHIFT_SDC)] $mode]]
set constraints [regsub -all -line {^\s*set_driving_cell .*$} [read $file] {}]
close $file
# In shift mode scan_clk is one clock on both clock ports, and write_timing_model then relates every arc to
# both pins. The view's copy gives core_clk a clock of its own, so that each arc names the pin it belongs to.
if {$mode eq "shift"} {
  set one_clock {create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]}
  set two_clocks "create_clock -name scan_clk -period 10000 \[get_ports scan_clk\]\n"
  append two_clocks "create_clock -name scan_core_clk -period 10000 \[get_ports core_clk\]"
  if {[string first $one_clock $constraints] < 0} {
    utl::error FLW 961 "$::env(CHANNEL_SHIFT_SDC) has no '$one_clock'"
  }
  set constraints [string map [list $one_clock $two_clocks {[get_clocks scan_clk]} {[get_clocks {scan_clk scan_core_clk}]}] \
    $constraints]
}
set sdc $build/hdm_channel_${view}_$mode.sdc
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
  if {$mode eq "shift"} {
    hold_scan_enable_at_flops
  }
  set_propagated_clock [all_clocks]
  read_spef $build/8_eco.spef
} else {
  # the placed block has ideal clocks, so its arcs leave out the tree that clock tree synthesis will add.
  read_db $build/6_dpl.odb
  read_sdc $sdc
  if {$mode eq "shift"} {
    hold_scan_enable_at_flops
  }
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}

write_timing_model -library_name hdm_channel_$view $build/hdm_channel_${view}_$mode.lib
if {$view eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $build/hdm_channel.lef
}
