source [file dirname [info script]]/../scripts/reports.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/controller_budgets.tcl
source [file dirname [info script]]/eco_session.tcl
set build $::env(TOP_BUILD_DIR)
set reports $build/reports
eco_session $build/6_eco_placed.odb
set block [ord::get_db_block]

# pins without an access point
# On T14 the router stopped in its first pass with DRT-1231 on the SE pin of a scan flop whose net the ECO
# had not touched. The Makefile then lists the pin in TOP_ECO_PINS and starts this stage again; the nets on
# the listed pins lose their wires too and are routed from their guides.
set pins {}
if {[file exists $::env(TOP_ECO_PINS)]} {
  set stream [open $::env(TOP_ECO_PINS)]
  set pins [split [string trim [read $stream]] \n]
  close $stream
}
foreach pin $pins {
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 934 "eco route: no instance for the listed pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 935 "eco route: no connected pin $pin"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::report "eco route: [$net getName] on $pin loses its wires"
}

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
