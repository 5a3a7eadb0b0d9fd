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
read_db $::env(TOP_BUILD_DIR)/4_place.odb
read_sdc $::env(TOP_FUNC_SDC)
controller_budgets_at_top
unset_case_analysis [get_ports scan_en]
source $::env(SET_RC_TCL)
# the platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 to M7
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set build $::env(TOP_BUILD_DIR)

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  if {$pattern ne "SDF*"} {
    lappend dont_use $pattern
  }
}
set_dont_use $dont_use

# clock gates
# each ICGx1 drives the root of its own subtree, so it is sized to its load before the tree is built
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set sinks [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    $inst swapMaster [$db findMaster [expr {$sinks > 100 ? "ICGx4_ASAP7_75t_L" : "ICGx2_ASAP7_75t_L"}]]
  }
}

# macro clock pins
# The write-buffer macros and the partitions leave core_clk while the tree is built, or the builder puts them
# on a macro tree of their own, which clocked the macros well apart from the flops. Each is hung back
# afterwards on the register tree, at the buffer whose arrival suits it.
# A partition's scan_clk pin takes the muxed core clock too (specification, section Clocks), and leaves with
# its core_clk pin, to hang on the same leaf.
set clock_pins {fakeram_256x128 clk hdm_channel core_clk}
set macro_pins {}
set scan_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $clock_pins $master]} {
    continue
  }
  set iterm [$inst findITerm [dict get $clock_pins $master]]
  set root [[$iterm getNet] getName]
  lappend macro_pins $iterm $root
  $iterm disconnect
  if {$master eq "hdm_channel"} {
    set scan_pin [$inst findITerm scan_clk]
    if {[$scan_pin getNet] eq "NULL" || [[$scan_pin getNet] getName] ne $root} {
      utl::error FLW 916 "[$inst getName]/scan_clk is not on $root, the net of its core_clk pin"
    }
    dict set scan_pins [$inst getName] $scan_pin
    $scan_pin disconnect
  }
}

# tree
# No double-spaced routing rule, because the top's global routing has no tracks to spare. Buffers go along
# long wires and clusters stay small, since one unbuffered 75 fF net of the free registers' tree delayed its
# leaf buffers by 250 ps at SS once routed.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -distance_between_buffers 40 -sink_clustering_max_diameter 30 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# cloned gate names
# The tree builder clones some dispatch clock gates under their flat names, slashes included
# (clone_1_u_req_buffer/g_dispatch[2].u_dispatch_gate/icg), and names their tree nets after them. Written
# to a SPEF, every reader takes such a name for a hierarchical one and times the net without its wires (288
# SPEF lines of T14's route), so the clones and their nets lose the slashes once the tree is built.
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first clone $name] >= 0 && [string first / $name] >= 0} {
    $object rename [string map {\\/ _ / _} $name]
  }
}

# clock mux selects
# Placement put each clock mux's select inverter, an INVx1, beside the scan_mode port, about 96 um from its
# mux, so its wire gave the mux's select input 402.4 ps of slew at SS in T20 as routed (limit 320 ps). Each
# goes beside its mux, one size up.
foreach inst [$block getInsts] {
  if {![string match *_clock_mux/select_inverter [$inst getName]]} {
    continue
  }
  set mux [$block findInst [string range [$inst getName] 0 end-15]clock_select]
  if {$mux eq "NULL"} {
    utl::error FLW 917 "no clock_select beside [$inst getName]"
  }
  $inst setLocation {*}[$mux getLocation]
  $inst swapMaster [$db findMaster INVx2_ASAP7_75t_R]
}

# clock balance (clock_balance.tcl)
# The tree is legalized first, so that far registers are judged from where their leaf buffers stand.
legalize_cells
estimate_parasitics -placement
utl::report "far registers: [split_far_leaves 45.0 30.0] new leaf buffers"
estimate_parasitics -placement
balance_clock core_clk slow 0.9 2 1 {estimate_parasitics -placement}

estimate_parasitics -placement
utl::report [format "core_clk after the tree: %.1f ps at the registers, slow corner" \
  [mean_clock_arrival core_clk slow]]
utl::report [format "cfg_clk after the tree: %.1f ps at the registers, slow corner" \
  [mean_clock_arrival cfg_clk slow]]

# insertion delay
# core_clk reaches the flops of both levels 600 ps after its pin, and cfg_clk, divided from it outside,
# reaches its own registers at the same time, so that the 2:1 paths between them hold. Buffers go
# behind each clock mux, on its output net ahead of the tree, until the mean arrival at the slow corner
# is reached, so that scan_clk, which the muxes select in shift mode, gets the same delay. Ahead of the
# muxes, on the port nets, they left T17b's cfg_clk registers 490 ps ahead of the core_clk registers in
# shift mode, and shift hold 340.5 ps short at SS on the paths between them. The first buffer also
# unloads the mux, so its step understates the next ones', and a batch takes at most four (T19's first
# try put 18 in one batch and overshot cfg_clk's target by 109 ps).
# The tree builder's net repair can put buffers on the port net ahead of the mux (T19's core_clk had one),
# so the mux is found past them.
proc clock_mux {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match *clock_mux* [$inst getName]]} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
    }
    if {[llength $buffers] != 1} {
      utl::error FLW 914 "$clock: no mux on [$net getName], and [llength $buffers] buffers"
    }
    set net [[[lindex $buffers 0] findITerm Y] getNet]
  }
  utl::error FLW 915 "$clock: no mux within 20 buffers of its port"
}

proc delay_clock {clock target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mux [clock_mux $clock]
  set net [[$mux findITerm Y] getNet]
  set location [lmap value [$mux getLocation] { expr {double($value) / $dbu} }]
  set count 0
  set step 0.0
  while {[set arrival [mean_clock_arrival $clock slow]] < $target - 5.0 && $count < 60} {
    set batch [expr {$step > 0 ? max(1, min(4, int(($target - $arrival) / $step))) : 1}]
    for {set index 0} {$index < $batch} {incr index} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
        -location $location -buffer_name ${clock}_delay_$count
      incr count
    }
    estimate_parasitics -placement
    set step [expr {([mean_clock_arrival $clock slow] - $arrival) / $batch}]
  }
  utl::report [format "%s: %d delay buffers behind the mux, %.1f ps at the registers" $clock $count \
    [mean_clock_arrival $clock slow]]
}
delay_clock core_clk 600.0
delay_clock cfg_clk [mean_clock_arrival core_clk slow]

# macro clock taps
# Every buffer that a macro's own clock net reaches without a clock gate is a tap. A partition takes the
# tap from which its flops, behind the tree of its abstract, line up with the top's flops; a write-buffer
# macro is clocked 50 ps ahead of the flops, which covers its hold time on the write side. The estimate
# adds 0.2 ps/um of wire and 20 ps for the macro's own buffer, and a late tap costs more than an early one.
# The partition's tree delay comes from partition_tree in procs.tcl.
# A partition takes its clock from high in the tree, near the spine's middle, so its wire can be long: in
# T14, partition 3 hung on a tap 205 um away over an unbuffered wire and was clocked 130 ps after the top's
# mean once routed (217 ps from the tap through the macro's buffer at SS, against 48 ps for partition 1 at 62
# um). Such a wire gets a repeater every 60 um, and the estimate adds 25 ps for each.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_taps {root} {
  set taps {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set arrival [arrival_at [$inst getName]/[[$driver getMTerm] getName] core_clk slow]
      if {$arrival ne ""} {
        lappend taps $net $arrival {*}[centre [$inst getBBox]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $taps
}

set flops [expr {1e-12 * [mean_clock_arrival core_clk slow]}]
lassign [partition_tree core_clk slow] least most
set partition_target [expr {$flops - 0.5e-12 * ($least + $most)}]
set leaf_master [$db findMaster BUFx8_ASAP7_75t_L]
set repeat_span 60.0
set repeat_jobs {}
set taps {}
foreach {iterm root} $macro_pins {
  if {![dict exists $taps $root]} {
    set net [$block findNet $root]
    if {$net eq "NULL"} {
      utl::error FLW 910 "clock net $root of the macros is gone after the tree"
    }
    dict set taps $root [clock_taps $net]
    utl::report "[$net getName]: [expr {[llength [dict get $taps $root]] / 4}] taps"
  }
}
set leaves {}
foreach {iterm root} $macro_pins {
  set inst [$iterm getInst]
  lassign [centre [$iterm getBBox]] x y
  # a partition's leaf sits midway between its two clock pins, which lie on one edge
  if {[dict exists $scan_pins [$inst getName]]} {
    lassign [centre [[dict get $scan_pins [$inst getName]] getBBox]] scan_x scan_y
    set x [expr {($x + $scan_x) / 2}]
    set y [expr {($y + $scan_y) / 2}]
  }
  set target [expr {[[$inst getMaster] getName] eq "hdm_channel" ? $partition_target : $flops - 50e-12}]
  set best ""
  set best_cost 1.0
  set best_x 0
  set best_y 0
  foreach {tap arrival tap_x tap_y} [dict get $taps $root] {
    set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    set estimate [expr {$arrival + 0.2e-12 * $distance + 20e-12 + 25e-12 * int($distance / $repeat_span)}]
    set cost [expr {max(0, $target - $estimate) + 4 * max(0, $estimate - $target) + 0.1e-12 * $distance}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
      set best_x $tap_x
      set best_y $tap_y
    }
  }
  if {$best eq ""} {
    utl::error FLW 912 "no clock tap for [$inst getName]"
  }
  # the buffer and its net are named apart, because the SPEF reader drops a net named like a cell
  set name macro_clock_[expr {[llength $leaves] / 3}]
  set leaf [odb::dbInst_create $block $leaf_master ${name}_buffer]
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block $name]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $best
  [$leaf findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  if {[dict exists $scan_pins [$inst getName]]} {
    [dict get $scan_pins [$inst getName]] connect $leaf_net
  }
  lappend leaves $iterm $name $target
  set length [expr {double(abs($x - $best_x) + abs($y - $best_y)) / $dbu}]
  lappend repeat_jobs $leaf $best $best_x $best_y $x $y $name
  utl::report [format "%s: %s on %s, %.0f um away, target %.1f ps" [$inst getName] $name [$best getName] \
    $length [expr {1e12 * $target}]]
}
global_connect
estimate_parasitics -placement

foreach {leaf best best_x best_y x y name} $repeat_jobs {
  repeat_wire $leaf $best_x $best_y $x $y $name $repeat_span
}
estimate_parasitics -placement

# Taps that come early are delayed by buffers in front of the macro, a batch at a time.
set delay_count 0
for {set round 0} {$round < 4} {incr round} {
  set added 0
  foreach {iterm leaf_net target} $leaves {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set arrival [arrival_at $pin core_clk slow]
    if {$arrival eq ""} {
      utl::error FLW 911 "core_clk does not reach $pin"
    }
    set missing [expr {$target - $arrival}]
    set location [lmap value [centre [$iterm getBBox]] { expr {double($value) / $dbu} }]
    for {set index 0} {$index < int($missing / 18e-12)} {incr index} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $leaf_net] \
        -location $location -buffer_name macro_clock_delay_$delay_count
      incr delay_count
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
utl::report "macro clocks: $delay_count delay buffers"
legalize_cells
estimate_parasitics -placement

# clock report
# the clocks are final here; timing repair adds no clock buffer
set reports $build/reports
file mkdir $reports
tee -file $reports/5_cts_clocks.rpt {report_top_clocks {slow typ fast}}

# port budgets follow the tree
# the SDC is read again now that the tree is built, so that every port budget counts from the register
# nearest the mean arrival
read_sdc $::env(TOP_FUNC_SDC)
controller_budgets_at_top
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# hold repair at every corner
# Setup is not repaired here. Its misses belong to the RTL (the request buffer's picker and the clock-gate
# enables), and a repair at three corners would take hours. Hold repair may use the delay cells that the
# platform bars with the other weak cells.
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin 0
set_dont_use {HB*xp67_ASAP7*}
legalize_cells
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_db $build/5_cts_tree.odb

# reports, in functional mode
set_case_analysis 0 [get_ports scan_en]
tee -file $reports/5_cts_timing.rpt {report_corner_slack {slow typ fast}}
tee -file $reports/5_cts_timing.rpt -append report_hold_buffers
tee -file $reports/5_cts_paths.rpt {report_worst_paths 5}
tee -file $reports/5_cts_paths.rpt -append {report_worst_paths 5 min}
tee -file $reports/5_cts_area.rpt report_block_use
