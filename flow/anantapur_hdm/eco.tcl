source [file dirname [info script]]/../scripts/reports.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/controller_budgets.tcl
source [file dirname [info script]]/legalization.tcl

source [file dirname [info script]]/eco_session.tcl
set build $::env(TOP_BUILD_DIR)
set reports $build/reports
eco_session $build/6_route.odb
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
# Electrical repair comes first, on the same parasitics: T14's ECO repaired hold only, and sign-off's
# electrical check then found 1,123 pins over the slew limit at SS, which the repair at global route had
# seen clean. scan_mode is free here as in placement, so that its net is repaired too.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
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
# New and resized cells keep a site free on each side. With T14's 1,246 hold buffers legalized against the
# locked cells, the router stopped in its first pass with DRT-1231 (no access point) on the SE pin of a
# scan flop whose net the ECO had not touched; its pin access had found 11 more unique instances than the
# route stage's.
set_placement_padding -instances [lmap inst $changed {sta::find_instance [$inst getName]}] -left 1 -right 1
legalize_cells
set_placement_padding -instances [lmap inst $changed {sta::find_instance [$inst getName]}] -left 0 -right 0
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
# The placed and globally routed ECO goes to its own routing stage (eco_route.tcl), which the Makefile
# repeats when the router stops on a pin without an access point.
write_db $build/6_eco_placed.odb
