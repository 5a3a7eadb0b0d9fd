source [file dirname [info script]]/../scripts/reports.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/controller_budgets.tcl
source [file dirname [info script]]/legalization.tcl

# Electrical rules and setup are repaired in a session of its own with the slow corner alone, between the
# tree and global routing. Hold is repaired at all three corners in the global-route stage.
source $::env(PLATFORM_TCL)
define_corners slow
foreach lib $::env(TOP_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(TOP_BUILD_DIR)/5_cts.odb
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

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  if {$pattern ne "SDF*"} {
    lappend dont_use $pattern
  }
}
set_dont_use $dont_use

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
tee -file $reports/5_repair_timing.rpt {report_corner_slack {slow}}
unset_case_analysis [get_ports scan_en]

# electrical repair
# The tree builder clones clock gates away from their enable drivers and leaves the enable nets unrepaired
# (686 ps of slew at a cloned gate in T5), so the nets are repaired here, at the slow corner.
repair_design

# setup repair at the slow corner, with the tree in place
# On the T5 database a bounded setup repair (20% of the failing endpoints, 10 passes) had made no step after
# 40 minutes, since 6,795 endpoints failed behind the request buffer's clock gates (record T5). With the
# request buffer of B6, placement ends at -0.1 ps, and T17b's tree and electrical repair left -166.8 ps on
# 1,095 endpoints, from the tree's skew between the register tree and the gated dispatch registers and from
# the queue read pointers' buffer chains (137 loads each), which placement's repair built for the ideal
# clock. The same bound as placement's repair applies.
repair_timing -setup -repair_tns 20 -max_passes 10
legalize_cells
check_placement -verbose
estimate_parasitics -placement
write_db $build/5_repair.odb

set_case_analysis 0 [get_ports scan_en]
tee -file $reports/5_repair_timing.rpt -append {report_corner_slack {slow}}
tee -file $reports/5_repair_paths.rpt {report_worst_paths 5}
tee -file $reports/5_repair_area.rpt report_block_use
