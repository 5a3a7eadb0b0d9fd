source [file dirname [info script]]/../scripts/reports.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/legalization.tcl

# Shift mode gets a session of its own after the functional tree, with the shift SDC alone: the partitions'
# clock pins are checked and shift hold is repaired.
source $::env(PLATFORM_TCL)
define_corners slow typ fast
set typical_libs [concat $::env(TC_NLDM_LIB_FILES) $::env(RAM_LIB) $::env(CHANNEL_DIR)/hdm_channel_typ.lib]
foreach {corner libraries} [list slow $::env(TOP_SLOW_LIBS) typ $typical_libs fast $::env(TOP_FAST_LIBS)] {
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
}
set build $::env(TOP_BUILD_DIR)
read_db $build/5_cts_tree.odb
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
hold_scan_enable_at_flops
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  if {$pattern ne "SDF*"} {
    lappend dont_use $pattern
  }
}
set_dont_use $dont_use

# partition clock pins
# Each partition's scan_clk pin takes the muxed core clock from the leaf of its core_clk pin (the tree stage),
# so that in shift mode both pins are clocked from one branch, as the partition's own shift timing assumes.
# On branches apart, their variation and offset count against the crossings inside the partition, which
# only flat timing sees (record T20).
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hdm_channel"} {
    continue
  }
  set scan_net [[$inst findITerm scan_clk] getNet]
  set core_net [[$inst findITerm core_clk] getNet]
  if {$scan_net eq "NULL" || $core_net eq "NULL" || [$scan_net getName] ne [$core_net getName]} {
    utl::error FLW 920 "[$inst getName]: scan_clk and core_clk are not on one net"
  }
  lappend branches [$inst findITerm scan_clk] [$scan_net getName]
}
if {[llength $branches] != 16} {
  utl::error FLW 921 "[expr {[llength $branches] / 2}] partitions found, not 8"
}

# shift hold repair
# The functional session repairs the chains with scan_en free, but not the partitions' channel-side chain
# ends, whose scan_clk arcs the functional SDC holds low. A 5 ps margin covers legalization, which
# left 88 endpoints up to 9.5 ps short at FF after a repair without one (T20).
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin 5
set_dont_use {HB*xp67_ASAP7*}
legalize_cells
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_db $build/5_cts.odb

# reports, in shift mode
set reports $build/reports
file mkdir $reports
set report $reports/5_cts_scan_clock.rpt
set lines {}
foreach corner {slow fast} {
  lassign [partition_tree scan_clk $corner] least most
  set mean [mean_clock_arrival scan_clk $corner]
  lappend lines [format "%s: top registers at %.1f ps" $corner $mean]
  foreach {iterm leaf_net} $branches {
    set inst [[$iterm getInst] getName]
    set pin [expr {1e12 * [arrival_at $inst/scan_clk scan_clk $corner]}]
    set core [expr {1e12 * [arrival_at $inst/core_clk scan_clk $corner]}]
    set inner [expr {$pin + ($least + $most) / 2}]
    lappend lines [format "%-16s %-6s scan_clk pin %8.1f ps, core_clk pin %8.1f ps, apart %6.1f ps, channel side %8.1f ps" \
      $inst $corner $pin $core [expr {$pin - $core}] $inner]
  }
}
set file [open $report w]
puts $file [join $lines \n]
close $file
utl::report [join $lines \n]
tee -file $report -append {report_corner_slack {slow typ fast}}
tee -file $report -append report_hold_buffers
set chain_inputs [get_ports [lmap channel {0 1 2 3 4 5 6 7} { format "scan_in\[%d\]" [expr {2 * $channel + 1}] }]]
set chain_outputs [get_ports [lmap channel {0 1 2 3 4 5 6 7} { format "scan_out\[%d\]" [expr {2 * $channel + 1}] }]]
foreach {delay corner} {min fast max slow} {
  tee -file $report -append [list report_checks -path_delay $delay -from $chain_inputs -corner $corner]
  tee -file $report -append [list report_checks -path_delay $delay -to $chain_outputs -corner $corner]
}
tee -file $report -append {report_worst_paths 5 min}
