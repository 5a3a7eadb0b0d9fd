# mean ch_clk arrival at the partition's registers, for one corner in a session of its own
# The partition's Liberty views carry its own clock tree in every ch_clk arc, so the top, which sees no
# ch_clk register, counts the controller ports' budgets from the bare clock edge. The top's stages add
# this mean to those budgets (flow/anantapur_hdm/controller_budgets.tcl), as a flat run counts them
# from the register nearest the mean. It is measured on the routed block, from the same SDC as the views,
# without the driving cell.
set view $::env(CHANNEL_VIEW)
set libraries [dict get {slow CHANNEL_SLOW_LIBS fast CHANNEL_FAST_LIBS} $view]
set build $::env(CHANNEL_BUILD_DIR)

source $::env(PLATFORM_TCL)
foreach lib $::env($libraries) {
  read_liberty $lib
}
set ::env(HDM_ABSTRACT) 1
set file [open $::env(CHANNEL_FUNC_SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell .*$} [read $file] {}]
close $file
set sdc $build/hdm_channel_clock_$view.sdc
set file [open $sdc w]
puts $file $constraints
close $file

read_db $build/6_final.odb
set ::clock_tree_built 1
read_spef $build/8_eco.spef
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/8_eco.spef

set mean [mean_clock_arrival ch_clk]
if {![string is double -strict $mean] || $mean <= 0} {
  utl::error FLW 940 "no mean ch_clk arrival at the $view corner: '$mean'"
}
set file [open $build/hdm_channel_ch_clk_$view.txt w]
puts $file [format %.1f $mean]
close $file
utl::report "mean ch_clk register arrival at the $view corner: [format %.1f $mean] ps"
