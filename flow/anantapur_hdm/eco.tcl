source [file dirname [info script]]/../scripts/reports.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/controller_budgets.tcl
source [file dirname [info script]]/legalization.tcl

source $::env(PLATFORM_TCL)
define_corners slow typ fast
set typical_libs [concat $::env(TC_NLDM_LIB_FILES) $::env(RAM_LIB) $::env(CHANNEL_DIR)/hdm_channel_typ.lib]
foreach {corner libraries} [list slow $::env(TOP_SLOW_LIBS) typ $typical_libs fast $::env(TOP_FAST_LIBS)] {
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
}
set build $::env(TOP_BUILD_DIR)
set reports $build/reports
read_db $build/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
controller_budgets_at_top
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner {slow typ fast} {
  read_spef -corner $corner $build/6_route.spef
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  if {$pattern ne "SDF*"} {
    lappend dont_use $pattern
  }
}
set_dont_use $dont_use

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# hold repair on the routed database
# Hold is repaired here rather than at global route, on extracted parasitics at all three corners, with
# scan_en free so that the shift paths are repaired too. The delay cells that the platform bars with the
# other weak cells are allowed.
global_route -start_incremental
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin 0
set_dont_use {HB*xp67_ASAP7*}

# Only new and resized cells may move, so that the wires of every other cell stay valid.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
utl::report "eco: [llength $changed] new or resized cells"
legalize_cells
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets of new and resized cells lose their wires and are routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "eco: [dict size $nets] nets routed again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter $::env(TOP_ROUTE_PASSES) -verbose 1
set violations [drt::detailed_route_num_drvs]
set count [open $reports/6_eco_violations.txt w]
puts $count "detailed routing violations after the hold repair: $violations"
close $count
if {![design_is_routed]} {
  write_db $build/6_eco_unrouted.odb
  utl::error FLW 933 "some nets are not routed after the hold repair"
}
write_db $build/6_eco.odb

report_routed 6_eco
