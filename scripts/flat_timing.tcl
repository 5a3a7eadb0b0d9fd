proc fail {message} {
  puts "FLAT ERROR $message"
  exit 1
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set side [dict get {slow max fast min} $corner]

# both levels' libraries, the partitions' abstracts left out
set libraries {}
foreach name $::env(FLAT_LIBS) {
  set file [open $name]
  lappend libraries {*}[dict get [read $file] $corner]
  close $file
}
foreach lib [lsort -unique $libraries] {
  read_liberty $lib
}
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design anantapur_hdm

set partitions [lsort [lmap cell [get_cells -filter "ref_name == hdm_channel" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  fail "expected eight partitions, found {$partitions}"
}
puts "FLAT PARTITIONS $partitions"

# every clock is propagated, built tree or not, so the port budgets count from the registers' arrival
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# partition constraints that the top's SDC leaves to the abstract
# Each partition's core_clk and ch_clk meet only in its Gray pointers and two-flop synchronizers, so the
# partition's crossing bound and its hold exclusion apply to the matching pair of top clocks.
if {$mode eq "func"} {
  # The top's SDC holds the partitions' scan_clk pins low because their views clock those pins for shift mode
  # only. Here the pins are hierarchical and carry the muxed core clock into the partition, where a case on
  # them holds the whole net, core_clk pin and all; the partition's own mux passes ch_clk in this mode.
  unset_case_analysis [get_pins [lmap partition $partitions { format %s/scan_clk $partition }]]
  foreach clock [get_clocks ch_clk*] {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $clock
    set_max_delay 1000 -ignore_clock_latency -from $clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $clock
    set_false_path -hold -from $clock -to [get_clocks core_clk]
  }
}

# shift mode at the scan flops
# A clock gate whose SE is held at 1 passes no rising edge in OpenSTA, so scan_en is held at the scan flops'
# SE pins instead, and the registers behind the gates stay timed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
  if {[llength $scan_enables] == 0} {
    fail "no scan flop to hold in shift mode"
  }
  set_case_analysis 1 $scan_enables
  puts "FLAT SCAN ENABLES [llength $scan_enables]"
}
# the register files have a typical view only, so they carry twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_propagated_clock [all_clocks]

# parasitics, the partition's for each copy
# they are read after the SDC, since a port load set later is timed wrongly until the next read
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_CHANNEL_SPEF)
}
# drivers without parasitics, leaving out those that drive nothing (the tree's dummy loads, unread macro outputs)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set dangling 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    if {[get_ports -quiet $name] eq ""} {
      fail "unannotated driver $name not found"
    }
    lappend unannotated $name
    continue
  }
  set loads 0
  set connected [[lindex $pin 0] connected_pin_iterator]
  while {[$connected has_next]} {
    if {[$connected next] ne [lindex $pin 0]} {
      incr loads
    }
  }
  $connected finish
  if {$loads == 0} {
    incr dangling
  } else {
    lappend unannotated $name
  }
}
puts "FLAT UNANNOTATED [llength $unannotated] dangling $dangling"
foreach name [lrange $unannotated 0 9] {
  puts "FLAT UNANNOTATED DRIVER $name"
}

# slack by path group
# setup at the slow corner, hold at the fast one
set groups [sta::path_group_names]
foreach group $groups {
  set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
  if {[llength $worst] == 0} {
    continue
  }
  # path ends last only until the next search
  set wns [get_property [lindex $worst 0] slack]
  set endpoint [get_full_name [get_property [lindex $worst 0] endpoint]]
  set tns 0.0
  set violators 0
  foreach path [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr violators
  }
  puts [format "FLAT SLACK %s %s %s %s %.1f %.1f %d %s" $mode $corner [dict get {max setup min hold} $side] \
    [string map {" " _} $group] $wns $tns $violators $endpoint]
}
report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1

# clock arrival at every register, midway between early and late, by clock and level
# clock gates and the macros' clock pins are no registers of the tree and are left out
set arrivals {}
set skipped 0
foreach pin [all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {[regexp {^(ICG|fakeram|fakeregfile)} $cell]} {
    incr skipped
    continue
  }
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "$name has [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach bound {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $bound]
    if {$path eq "NULL"} {
      fail "no clock arrival at $name"
    }
    lappend times [$path arrival]
  }
  set arrival [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
  set level [expr {[lsearch -exact $partitions [lindex [split $name /] 0]] >= 0 ? "partition" : "top"}]
  dict lappend arrivals [list $clock $level] $arrival
  dict lappend arrivals [list $clock both] $arrival
}
foreach key [lsort [dict keys $arrivals]] {
  set times [dict get $arrivals $key]
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "FLAT CLOCK %s %s %s %s %d %.1f %.1f %.1f %.1f" $mode $corner {*}$key [llength $times] \
    [sta::time_sta_ui $mean] [sta::time_sta_ui $least] [sta::time_sta_ui $most] [sta::time_sta_ui [expr {$most - $least}]]]
}
puts "FLAT SKIPPED $skipped"
puts "FLAT DONE $mode $corner"
