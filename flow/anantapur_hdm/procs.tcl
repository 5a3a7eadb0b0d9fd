# new cells inside a fence
# Clock and repair buffers join no group, so the legalizer would push those of the bus and dispatch
# registers out of their fences and across the write buffer. Each one placed inside a fence joins its group.
proc fence_new_cells {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}

# a partition's own tree delay, from its timing view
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

# insertion delay and skew by clock, and the macros' clock pins against the mean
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

# extracted timing and the reports of a routed stage, in functional mode
# The database must be written first, because extraction drops the router's patches.
proc report_routed {stem} {
  set build $::env(TOP_BUILD_DIR)
  set reports $build/reports
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/$stem.spef
  foreach corner {slow typ fast} {
    read_spef -corner $corner $build/$stem.spef
  }

  set_case_analysis 0 [get_ports scan_en]
  tee -file $reports/${stem}_clocks.rpt {report_top_clocks {slow typ fast}}
  tee -file $reports/${stem}_timing.rpt {report_corner_slack {slow typ fast}}
  tee -file $reports/${stem}_timing.rpt -append report_hold_buffers
  tee -file $reports/${stem}_paths.rpt {report_worst_paths 5}
  tee -file $reports/${stem}_paths.rpt -append {report_worst_paths 5 min}
  tee -file $reports/${stem}_area.rpt report_block_use
}

# Repeaters from a tap to a leaf buffer at (x, y), along the tap's row first and then the leaf's column,
# placed from the leaf back, each driving the one after it, one every span um. The legalizer moves any that
# lands on a macro to the nearest row.
proc repeat_wire {leaf best_x best_y x y name span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set dx [expr {double($x - $best_x) / $dbu}]
  set dy [expr {double($y - $best_y) / $dbu}]
  set length [expr {abs($dx) + abs($dy)}]
  set repeaters [expr {int($length / $span)}]
  set load [$leaf findITerm A]
  set driver [[$load getNet] getFirstOutput]
  set tap [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
  for {set index $repeaters} {$index >= 1} {incr index -1} {
    set along [expr {$length * $index / ($repeaters + 1)}]
    if {$along <= abs($dx)} {
      set point [list [expr {$best_x / double($dbu) + ($dx < 0 ? -$along : $along)}] [expr {$best_y / double($dbu)}]]
    } else {
      set rest [expr {$along - abs($dx)}]
      set point [list [expr {$x / double($dbu)}] [expr {$best_y / double($dbu) + ($dy < 0 ? -$rest : $rest)}]]
    }
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
      -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
      -location $point -buffer_name ${name}_repeater_${index}_ -net_name ${name}_wire_${index}_
    set driver [[$load getNet] getFirstOutput]
    set repeater [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$repeater eq "NULL" || [[$repeater getMaster] getName] ne "BUFx16f_ASAP7_75t_L" || [$repeater getName] eq $tap} {
      utl::error FLW 913 "no repeater ahead of [[$load getInst] getName]"
    }
    [$load getNet] setSigType CLOCK
    set load [$repeater findITerm A]
  }
  utl::report [format "%s: %d repeaters over %.0f um" $name $repeaters $length]
}
