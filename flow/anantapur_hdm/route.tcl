source [file dirname [info script]]/../scripts/reports.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/controller_budgets.tcl

source $::env(PLATFORM_TCL)
define_corners slow typ fast
set typical_libs [concat $::env(TC_NLDM_LIB_FILES) $::env(RAM_LIB) $::env(CHANNEL_DIR)/hdm_channel_typ.lib]
foreach {corner libraries} [list slow $::env(TOP_SLOW_LIBS) typ $typical_libs fast $::env(TOP_FAST_LIBS)] {
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TOP_BUILD_DIR)/6_grt.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
controller_budgets_at_top
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set build $::env(TOP_BUILD_DIR)
set reports $build/reports
file mkdir $reports

# detailed route
# The global-route stage leaves its guides in the database, and the router starts from them.
# The router stops after TOP_ROUTE_PASSES passes (40 unless make is told otherwise). Violations that it
# leaves are counted into a report of their own and the database goes on to fill, the GDS and sign-off,
# whose DRC and routing checks judge it; an unrouted net stops the stage.
detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter $::env(TOP_ROUTE_PASSES) -verbose 1
set violations [drt::detailed_route_num_drvs]
set count [open $reports/6_route_violations.txt w]
puts $count "detailed routing violations after the last pass: $violations"
close $count
if {$violations > 0} {
  utl::warn FLW 931 "detailed routing left $violations violations; see $reports/6_route_drc.rpt"
}
if {![design_is_routed]} {
  write_db $build/6_route_unrouted.odb
  utl::error FLW 932 "some nets are not routed"
}
write_db $build/6_route.odb

report_routed 6_route
