# reports of a placed or routed level, in the session's loaded corner. Each clock's paths form one
# group, ports included, so the worst paths are listed by clock.
proc report_group_slack {} {
  utl::report [format "%-16s %10s %12s %10s" group "wns ps" "tns ps" violators]
  foreach group [sta::path_group_names] {
    # path ends last only until the next search
    set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
    if {[llength $worst] == 0} {
      continue
    }
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    set violators 0
    foreach path [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
      incr violators
    }
    utl::report [format "%-16s %10.1f %12.1f %10d" $group $wns $tns $violators]
  }
}

proc report_worst_paths {count {side max}} {
  foreach group [sta::path_group_names] {
    utl::report "worst [dict get {max setup min hold} $side] paths of $group"
    report_checks -path_delay $side -path_group [list $group] -group_path_count $count \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}

# utilization as the sign-off counts it: cells, taps and macros over the core.
proc report_block_use {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  utl::report [format "cells %d, SLVT %.1f%%, core %.1f um2, utilization %.1f%%" \
    $cells [expr {100.0 * $slvt / $cells}] $core_area [expr {100.0 * $area / $core_area}]]
}

# clock arrival at the registers of each clock, by corner, and at the register files' clock pins
proc report_clock_arrival {corners} {
  utl::report [format "%-6s %-10s %8s %8s %8s %8s" corner clock "mean ps" "min ps" "max ps" "skew ps"]
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach clock $clocks {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner $corners {
      set times [lmap arrival [dict values $pins] {expr {1e12 * [dict get $arrival $corner]}}]
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      utl::report [format "%-6s %-10s %8.1f %8.1f %8.1f %8.1f" $corner $clock \
        [expr {1e12 * [dict get $means $corner]}] $least $most [expr {$most - $least}]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      dict for {clock arrival} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        set times [lmap corner $corners {format %.1f [expr {1e12 * [dict get $arrival $corner]}]}]
        utl::report "[get_full_name $pin] $clock [join $times { }] ps"
      }
    }
  }
}

# setup and hold slack of each group at each corner
proc report_corner_slack {corners} {
  utl::report [format "%-6s %-12s %10s %10s %6s %10s %10s %6s" corner group \
    "setup wns" "setup tns" count "hold wns" "hold tns" count]
  foreach corner $corners {
    foreach group [sta::path_group_names] {
      set line [format "%-6s %-12s" $corner [string map {" " _} $group]]
      foreach side {max min} {
        set worst [find_timing_paths -path_delay $side -path_group [list $group] -scenes [get_scenes $corner] \
                     -group_path_count 1]
        if {[llength $worst] == 0} {
          append line [format " %10s %10s %6s" - - -]
          continue
        }
        set wns [get_property [lindex $worst 0] slack]
        set tns 0.0
        set violators 0
        foreach path [find_timing_paths -path_delay $side -path_group [list $group] -scenes [get_scenes $corner] \
                        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
          set tns [expr {$tns + [get_property $path slack]}]
          incr violators
        }
        append line [format " %10.1f %10.1f %6d" $wns $tns $violators]
      }
      utl::report $line
    }
  }
}

# A hold cell is named hold<n> by the flow's hold repair, inside its module, or eco_hold_<n> by the
# partition's ECO stage, which puts delay cells ahead of endpoints that the repair did not mend.
proc is_hold_cell {name} {
  set leaf [lindex [split $name /] end]
  expr {[string match hold* $leaf] || [string match eco_hold_* $leaf]}
}

# hold cells against the standard-cell area, taps and fill left out
proc report_hold_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[is_hold_cell [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  utl::report [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
}

# global routing gives the congestion by layer; the map itself is the picture's.
proc report_congestion {report_file} {
  global_route -allow_congestion -verbose -congestion_report_file $report_file
}

# shift mode at the scan flops
# A clock gate whose SE is held at 1 passes no rising edge in OpenSTA, so every register behind a gate goes
# untimed in shift mode. scan_en is held at the scan flops' SE pins instead, which keeps their functional
# inputs off and leaves the gates' test enables free.
proc hold_scan_enable_at_flops {} {
  unset_case_analysis [get_ports scan_en]
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
  if {[llength $pins] == 0} {
    utl::error FLW 960 "no scan flop to hold in shift mode"
  }
  set_case_analysis 1 $pins
  utl::report "scan_en held at [llength $pins] scan flops"
}

