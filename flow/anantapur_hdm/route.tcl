source [file dirname [info script]]/../scripts/reports.tcl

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

# extracted timing
# the database is written first, because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_route.spef
foreach corner {slow typ fast} {
  read_spef -corner $corner $build/6_route.spef
}

# reports, in functional mode
proc partition_tree {pin corner} {
  set view [dict get {slow hdm_channel_slow.lib typ hdm_channel_typ.lib fast hdm_channel_fast.lib} $corner]
  set stream [open $::env(CHANNEL_DIR)/$view]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  foreach side {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $side]
    regexp -start $start $pattern $text -> value
    lappend delays $value
  }
  return $delays
}

# clock arrival at a pin, midway between early and late, once timing is up to date
proc arrival_at {pin clock corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrivals $clock $corner]} {
    return ""
  }
  dict get $arrivals $clock $corner
}

proc report_top_clocks {corners} {
  utl::report [format "%-6s %-10s %8s %8s %8s %8s" corner clock "mean ps" "min ps" "max ps" "skew ps"]
  foreach clock {core_clk cfg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner $corners {
      set times [lmap arrival [dict values $pins] { expr {1e12 * [dict get $arrival $corner]} }]
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      utl::report [format "%-6s %-10s %8.1f %8.1f %8.1f %8.1f" $corner $clock \
        [expr {1e12 * [dict get $means $corner]}] $least $most [expr {$most - $least}]]
    }
  }

  utl::report [format "\n%-44s %-8s %-6s %8s %8s %8s %8s %10s" macro clock corner "pin ps" "min ps" "max ps" \
    "mean ps" "offset ps"]
  lassign [::clock_arrival::measure core_clk] name pins means
  set macros [dict create fakeram_256x128 {} hdm_channel {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macros $master]} {
      dict lappend macros $master [$inst getName]
    }
  }
  set rams [lsort [dict get $macros fakeram_256x128]]
  set partitions [lsort [dict get $macros hdm_channel]]
  foreach corner $corners {
    set mean [expr {1e12 * [dict get $means $corner]}]
    foreach inst $rams {
      set pin [arrival_at $inst/clk core_clk $corner]
      if {$pin eq ""} {
        utl::report "$inst: not clocked"
        continue
      }
      set pin [expr {1e12 * $pin}]
      utl::report [format "%-44s %-8s %-6s %8.1f %8s %8s %8s %10.1f" $inst core_clk $corner $pin - - - \
        [expr {$pin - $mean}]]
    }
    # a partition's flops are reached its abstract's own tree delay after its clock pin
    lassign [partition_tree core_clk $corner] least most
    set flops [lmap arrival [dict values $pins] { expr {1e12 * [dict get $arrival $corner]} }]
    set earliest [tcl::mathfunc::min {*}$flops]
    set latest [tcl::mathfunc::max {*}$flops]
    foreach inst $partitions {
      set pin [arrival_at $inst/core_clk core_clk $corner]
      if {$pin eq ""} {
        utl::report "$inst: not clocked"
        continue
      }
      set pin [expr {1e12 * $pin}]
      set inner [expr {$pin + ($least + $most) / 2}]
      utl::report [format "%-44s %-8s %-6s %8.1f %8.1f %8.1f %8.1f %10.1f" $inst core_clk $corner $pin \
        [expr {$pin + $least}] [expr {$pin + $most}] $inner [expr {$inner - $mean}]]
      set earliest [expr {min($earliest, $pin + $least)}]
      set latest [expr {max($latest, $pin + $most)}]
    }
    utl::report [format "%s core_clk: top flops %.1f to %.1f ps, both levels %.1f to %.1f ps, skew %.1f ps" \
      $corner [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] $earliest $latest \
      [expr {$latest - $earliest}]]
    lassign [partition_tree ch_clk $corner] least most
    foreach inst $partitions {
      regexp {(\d+)$} $inst -> channel
      set pin [arrival_at $inst/ch_clk ch_clk$channel $corner]
      if {$pin eq ""} {
        utl::report "$inst: not clocked"
        continue
      }
      set pin [expr {1e12 * $pin}]
      utl::report [format "%-44s %-8s %-6s %8.1f %8.1f %8.1f %8.1f" $inst ch_clk$channel $corner $pin \
        [expr {$pin + $least}] [expr {$pin + $most}] [expr {$pin + ($least + $most) / 2}]]
    }
  }
}

set_case_analysis 0 [get_ports scan_en]
tee -file $reports/6_route_clocks.rpt {report_top_clocks {slow typ fast}}
tee -file $reports/6_route_timing.rpt {report_corner_slack {slow typ fast}}
tee -file $reports/6_route_timing.rpt -append report_hold_buffers
tee -file $reports/6_route_paths.rpt {report_worst_paths 5}
tee -file $reports/6_route_paths.rpt -append {report_worst_paths 5 min}
tee -file $reports/6_route_area.rpt report_block_use
