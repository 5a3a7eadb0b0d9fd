# the timing session of the ECO's stages: the three corners' libraries, a database, the functional SDC
# with the controller budgets, scan_en free so that shift paths count too, and the wire settings of the
# flow's routing
proc eco_session {odb} {
  uplevel #0 {source $::env(PLATFORM_TCL)}
  define_corners slow typ fast
  set typical_libs [concat $::env(TC_NLDM_LIB_FILES) $::env(RAM_LIB) $::env(CHANNEL_DIR)/hdm_channel_typ.lib]
  foreach {corner libraries} [list slow $::env(TOP_SLOW_LIBS) typ $typical_libs fast $::env(TOP_FAST_LIBS)] {
    foreach lib $libraries {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $::env(TOP_FUNC_SDC)
  controller_budgets_at_top
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  uplevel #0 {source $::env(SET_RC_TCL)}
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
}
