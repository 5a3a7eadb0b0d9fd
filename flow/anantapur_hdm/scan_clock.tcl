source [file dirname [info script]]/../scripts/reports.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/legalization.tcl

# The partitions' scan_clk pins are timed in shift mode only, so their tree is built in a session with the
# shift SDC alone, after the functional tree.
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

# partition pins off the port net
# Placement's repair buffered scan_clk as a signal net. The partitions leave it, and the buffers that then
# drive nothing go, so that the port net keeps the two clock muxes and whatever buffers they need.
set port [$block findBTerm scan_clk]
set port_net [$port getNet]
set tree_buffers {}
set pending [list $port_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend tree_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hdm_channel"} {
    set iterm [$inst findITerm scan_clk]
    lappend partition_pins $iterm
    $iterm disconnect
  }
}
if {[llength $partition_pins] != 8} {
  utl::error FLW 920 "[llength $partition_pins] partitions found, not 8"
}
set removed 0
foreach inst [lreverse $tree_buffers] {
  set net [[$inst findITerm Y] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::report "scan_clk: [llength $tree_buffers] repair buffers on the port net, $removed removed"

# partition branches
# Each partition gets a leaf buffer at its pin and repeaters back to the port, one every 60 um, as the
# macro clock taps of the functional tree do.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
lassign [centre [$port getBBox]] port_x port_y
set leaf_master [$db findMaster BUFx8_ASAP7_75t_L]
set branches {}
set leaves {}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  lassign [centre [$iterm getBBox]] x y
  set name scan_clock_[expr {[llength $branches] / 2}]
  set leaf [odb::dbInst_create $block $leaf_master ${name}_buffer]
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block $name]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $port_net
  [$leaf findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  lappend branches $iterm $name
  lappend leaves $leaf $x $y $name
}
global_connect
estimate_parasitics -placement

# the repeaters go in once the edits by odb are estimated, or insert_buffer finds the parasitics inconsistent
foreach {leaf x y name} $leaves {
  repeat_wire $leaf $port_x $port_y $x $y $name 60.0
}
legalize_cells
estimate_parasitics -placement

# branch delay
# A partition's own shift mode times its scan_clk and core_clk pins from one edge, so its Gray pointers and
# synchronizers hold only if the top delivers scan_clk to both pins at once. Early pins are delayed to the
# arrival at the partition's core_clk pin, at most four at a time, beside the legalized leaf buffer. Aimed at
# the top registers' mean less the partition's tree instead (T20's second run), the scan_clk pins came about
# 130 ps ahead of the core_clk pins at FF, and flat timing missed shift hold by 37.6 ps from the freed pointer
# into its synchronizer. Stacked at the pins, in the strips that have no rows, T20's third run took 119
# buffers, which legalization then spread, and the pins ended 53 to 133 ps late at SS.
set delay_count 0
for {set round 0} {$round < 12} {incr round} {
  set added 0
  foreach {iterm leaf_net} $branches {
    set inst [[$iterm getInst] getName]
    set arrival [arrival_at $inst/scan_clk scan_clk slow]
    set target [arrival_at $inst/core_clk scan_clk slow]
    if {$arrival eq "" || $target eq ""} {
      utl::error FLW 921 "scan_clk does not reach both clock pins of $inst"
    }
    set leaf [[[$block findNet $leaf_net] getFirstOutput] getInst]
    set location [lmap value [$leaf getLocation] { expr {double($value) / $dbu} }]
    for {set index 0} {$index < min(4, int(($target - $arrival) / 18e-12 + 0.5))} {incr index} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $leaf_net] \
        -location $location -buffer_name scan_clock_delay_$delay_count
      incr delay_count
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
utl::report "scan_clk: $delay_count delay buffers"
legalize_cells
estimate_parasitics -placement

# shift hold repair
# The functional session repairs the chains with scan_en free, but not the partitions' channel-side chain
# ends, whose scan_clk arcs the functional SDC leaves unclocked. A 5 ps margin covers legalization, which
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
