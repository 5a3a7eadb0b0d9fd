source [file dirname [info script]]/../scripts/reports.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/controller_budgets.tcl
source [file dirname [info script]]/legalization.tcl
source [file dirname [info script]]/clock_balance.tcl

source $::env(PLATFORM_TCL)
define_corners slow typ fast
set typical_libs [concat $::env(TC_NLDM_LIB_FILES) $::env(RAM_LIB) $::env(CHANNEL_DIR)/hdm_channel_typ.lib]
foreach {corner libraries} [list slow $::env(TOP_SLOW_LIBS) typ $typical_libs fast $::env(TOP_FAST_LIBS)] {
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TOP_BUILD_DIR)/5_repair.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
controller_budgets_at_top
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
# The supply straps already take their share of M5 to M7, which the router counts, and M5 to M7 carry no
# pins, so they keep all their tracks. With 20% of M2 to M4 and 10% of M5 to M7 held back, T5 overflowed by
# 9,269; with 10% and none, by 239 on the same database.
set_global_routing_layer_adjustment M2-M4 0.1
set_global_routing_layer_adjustment M5-M7 0.0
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

# overflow by area
# The router's overflow markers are counted where their tile's centre lies: over the partitions, whose
# abstracts leave the top only M7, beside them (the west column, the gaps and the edge strips), over the
# write buffer, and in the rest of the spine. The tiles are also written for the map, at their usage in
# percent of capacity, and 200 where the layers have none.
proc report_overflow {report stem} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partitions {}
  set rams {}
  set outlines [open $stem.macros.csv w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] \
      [[$inst getBBox] yMax]] { expr {double($value) / $dbu} }]
    puts $outlines [join [list [$master getName] {*}[lmap value $box { format %.3f $value }]] ,]
    if {[$master getName] eq "hdm_channel"} {
      lappend partitions $box
    } else {
      lappend rams $box
    }
  }
  close $outlines
  set spine_y0 [tcl::mathfunc::min {*}[lmap box $partitions { lindex $box 3 }]]
  set spine_y1 [tcl::mathfunc::max {*}[lmap box $partitions { lindex $box 1 }]]
  set ram_x0 [tcl::mathfunc::min {*}[lmap box $rams { lindex $box 0 }]]
  set ram_x1 [tcl::mathfunc::max {*}[lmap box $rams { lindex $box 2 }]]

  set tiles [open $stem.csv w]
  puts $tiles "x0,y0,x1,y1,usage_pct"
  set counts [dict create]
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
      continue
    }
    if {[regexp {capacity:(\d+) usage:(\d+) overflow:(\d+)} $line -> capacity usage overflow]} {
      continue
    }
    if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    puts $tiles [join [list $x0 $y0 $x1 $y1 [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 200.0}]] ,]
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set where beside_partitions
    foreach box $partitions {
      lassign $box left bottom right top
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        set where over_partitions
      }
    }
    if {$y >= $spine_y0 && $y < $spine_y1} {
      set where [expr {$x >= $ram_x0 && $x < $ram_x1 ? "write_buffer" : "spine"}]
    }
    dict incr counts "$where [string tolower $direction] tiles"
    dict incr counts "$where [string tolower $direction] overflow" $overflow
    if {$capacity == 0} {
      dict incr counts "$where [string tolower $direction] no_capacity"
    }
  }
  close $stream
  close $tiles
  utl::report [format "%-18s %-10s %8s %9s %12s" area direction tiles overflow no_capacity]
  foreach where {over_partitions beside_partitions write_buffer spine} {
    foreach direction {horizontal vertical} {
      set key "$where $direction"
      if {![dict exists $counts "$key tiles"]} {
        continue
      }
      utl::report [format "%-18s %-10s %8d %9d %12d" $where $direction [dict get $counts "$key tiles"] \
        [dict get $counts "$key overflow"] \
        [expr {[dict exists $counts "$key no_capacity"] ? [dict get $counts "$key no_capacity"] : 0}]]
    }
  }
}

# global route
# The router gets 15 passes to remove overflow, because at the top each takes one to four minutes. Overflow
# is counted by area into its own report and map. Up to GRT_OVERFLOW_LIMIT of it goes on to detailed
# routing, which can detour around a few crowded tiles and whose violations sign-off judges; more stops the
# stage here, before any repair. T5's probes left 239 in one column of tiles at the bus register region's
# east edge with these margins.
set overflow_limit $::env(GRT_OVERFLOW_LIMIT)
pin_access
file delete -force $reports/6_grt_congestion.rpt
global_route -congestion_iterations 15 -congestion_report_file $reports/6_grt_congestion.rpt \
  -allow_congestion -verbose
set overflow 0
if {[file exists $reports/6_grt_congestion.rpt]} {
  tee -file $reports/6_grt_overflow.rpt [list report_overflow $reports/6_grt_congestion.rpt $reports/6_grt_overflow]
  set stream [open $reports/6_grt_congestion.rpt]
  while {[gets $stream line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> count]} {
      incr overflow $count
    }
  }
  close $stream
}
set stream [open $reports/6_grt_overflow_total.txt w]
puts $stream "global-route overflow after 15 passes: $overflow"
close $stream
utl::report "global-route overflow after 15 passes: $overflow"
if {$overflow > $overflow_limit} {
  write_db $build/6_grt_overflow.odb
  utl::error FLW 930 "global routing overflows by $overflow, over the limit of $overflow_limit; see $reports/6_grt_congestion.rpt"
}

# repair on global-route parasitics
# Only electrical rules are repaired here. Hold repair at three corners on these parasitics had not
# finished after 2 hours 15 minutes in T6 (4,128 endpoints, worst -184.9 ps at scan inputs), so hold is
# left to an ECO on the routed database, with extracted parasitics. Setup is left to the RTL.
# The repair keeps a margin: in T14 it saw no slew miss left here, and sign-off's electrical check on the
# routed layout found 1,087 pins over 0.32 ns at SS, most of them the broadcast bus's BUFx2 drivers of four
# partition pins (up to 0.47 ns) and inverters of the dispatch lines.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental
legalize_cells
global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_grt_incremental_congestion.rpt

# clock balance on global-route parasitics (clock_balance.tcl)
# Measured from placement, T20's ungated registers came another 33 ps after the gated ones once routed, on
# their long leaf wires, so the tree is evened out again here, where the wires have their layers and detours.
# The repair needs parasitics on every net, so the delay buffers come after it and get routes of their own.
# The balance moves the registers' mean (52.0 ps in T22), so the partitions and macros follow it.
estimate_parasitics -global_routing
global_route -start_incremental
balance_clock core_clk slow 0.9 1 0 {}
utl::report "macro clocks: [align_macro_clocks core_clk slow 8e-12] delay buffers"
legalize_cells
global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_grt_clock_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_clock_registers core_clk slow
write_db $build/6_grt.odb
tee -file $reports/6_grt_clocks.rpt {report_top_clocks {slow typ fast}}
set_case_analysis 0 [get_ports scan_en]
tee -file $reports/6_grt_timing.rpt {report_corner_slack {slow typ fast}}
tee -file $reports/6_grt_timing.rpt -append report_hold_buffers
unset_case_analysis [get_ports scan_en]

