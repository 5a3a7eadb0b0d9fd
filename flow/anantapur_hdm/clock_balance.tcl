# The tree builder evens out the clock gates' trees and the ungated registers' tree by its own delay model.
# Timed with placement parasitics after T20's tree, the ungated registers came 57.9 ps after the gated ones,
# and 90.7 ps once routed, and leaf buffers that the legalizer had moved off the write-buffer macros drove
# registers up to 95 um away. These procedures measure the tree with the session's parasitics and even it out.

# register clock pins of a clock at the corner
# Returns one entry a register: its arrival (s), the cell that drives its clock net, and the nearest clock
# gate above it, or "" for the ungated tree.
proc clock_registers {clock corner} {
  set gates {}
  set registers {}
  # timing is brought up to date once, since each worst-slack call walks every endpoint again, which at
  # global route took half an hour for the registers of one round
  sta::worst_slack_cmd max
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || !([string match DFF* [$master getName]] || [string match SDF* [$master getName]])} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise]
    if {![dict exists $arrivals $clock $corner]} {
      continue
    }
    set arrival [dict get $arrivals $clock $corner]
    set leaf [$driver getInst]
    set net [[$pin getNet] getName]
    if {![dict exists $gates $net]} {
      set gate ""
      set cell $leaf
      for {set depth 0} {$depth < 40} {incr depth} {
        set master_name [[$cell getMaster] getName]
        if {[string match ICG* $master_name]} {
          set gate [$cell getName]
          break
        }
        if {![string match BUF* $master_name]} {
          break
        }
        set input [[$cell findITerm A] getNet]
        if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} {
          break
        }
        set cell [[$input getFirstOutput] getInst]
      }
      dict set gates $net $gate
    }
    lappend registers [list $arrival [$leaf getName] [dict get $gates $net]]
  }
  return $registers
}

proc arrival_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# a chain of delay buffers between a clock pin and its net, beside the pin's cell
proc delay_clock_pin {iterm count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign [[$iterm getInst] getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    if {$buffer eq "NULL"} {
      utl::error FLW 918 "clock delay buffer ${name}_$index exists already"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  $iterm connect $net
}

# far registers
# A leaf net whose registers lie more than radius um from its driver keeps the near ones, and the others
# get new BUFx8 leaf buffers of their own, one for each cluster of at most diameter um, on the driver's own
# input net. Returns the number of new leaf buffers.
proc split_far_leaves {radius diameter} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {!([string match DFF* $master_name] || [string match SDF* $master_name])} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu > $radius} {
        lappend far [list $iterm $x $y]
      }
    }
    # greedy clusters: the first far register left seeds a cluster, which takes every one within diameter
    while {[llength $far] > 0} {
      lassign [lindex $far 0] seed seed_x seed_y
      set cluster {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {double(abs($x - $seed_x) + abs($y - $seed_y)) / $dbu <= $diameter} {
          lappend cluster $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach entry $cluster {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set name clock_split_$::clock_split_count
      incr ::clock_split_count
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      foreach entry $cluster {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr added
    }
  }
  return $added
}
set ::clock_split_count 0

# the ungated tree's root
# The builder's root buffer of a clock's ungated registers (clkbuf_regs_0_<clock>) hangs at the end of a chain of
# its delay buffers. The root moves up the chain by the steps that bring the ungated registers' mean arrival
# nearest the gated registers' mean plus offset (s). Buffers left driving nothing are removed.
proc trim_register_root {clock corner offset} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_regs_0_$clock]
  if {$root eq "NULL"} {
    utl::report "$clock: no ungated register tree to trim"
    return
  }
  # the root's registers: every register clock net reached from the root through buffers
  set tree {}
  set pending [list [[$root findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set tree [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  set ungated {}
  set gated {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {!([string match DFF* $master] || [string match SDF* $master])} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set arrival [arrival_at [$inst getName]/CLK $clock $corner]
    if {$arrival eq ""} {
      continue
    }
    if {[dict exists $tree [[$pin getNet] getName]]} {
      lappend ungated $arrival
    } else {
      lappend gated $arrival
    }
  }
  if {[llength $ungated] == 0 || [llength $gated] == 0} {
    utl::report "$clock: [llength $ungated] ungated and [llength $gated] gated registers, nothing to trim"
    return
  }
  set late [expr {[arrival_mean $ungated] - [arrival_mean $gated] - $offset}]
  # the chain above the root, with the arrival at each net's driver
  set chain {}
  set net [[$root findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set arrival [arrival_at [$inst getName]/[[$driver getMTerm] getName] $clock $corner]
    lappend chain $net $arrival
    if {![string match delaybuf_* [$inst getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  set start [lindex $chain 1]
  set best 0
  set best_error [expr {abs($late)}]
  for {set index 1} {$index < [llength $chain] / 2} {incr index} {
    set step [expr {$start - [lindex $chain [expr {2 * $index + 1}]]}]
    if {abs($late - $step) < $best_error} {
      set best $index
      set best_error [expr {abs($late - $step)}]
    }
  }
  utl::report [format "%s: %d ungated registers %.1f ps after the %d gated ones less %.1f ps; root moved up %d of %d delay buffers" \
    $clock [llength $ungated] [expr {1e12 * ([arrival_mean $ungated] - [arrival_mean $gated])}] [llength $gated] \
    [expr {1e12 * $offset}] $best [expr {[llength $chain] / 2 - 1}]]
  if {$best == 0} {
    return
  }
  set input [$root findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect [lindex $chain [expr {2 * $best}]]
  # buffers of the chain that now drive nothing go, from the root's old net upwards
  set net $old
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# register-weighted percentile of the arrivals
proc arrival_percentile {registers fraction} {
  set arrivals [lsort -real [lmap register $registers { lindex $register 0 }]]
  lindex $arrivals [expr {min([llength $arrivals] - 1, int($fraction * [llength $arrivals]))}]
}

# early gates and leaves
# Registers are grouped by their clock gate (level gate) or by the buffer that drives their clock net
# (level leaf). A group whose mean arrival comes more than tolerance (s) before target gets delay buffers
# in front of its gate's or buffer's clock pin, at most eight, a measured step at a time. Later groups are
# left. The session's parasitics are estimated by the command in estimate.
proc delay_early_groups {clock corner level target tolerance rounds estimate} {
  set block [ord::get_db_block]
  set step 18e-12
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set groups {}
    foreach register [clock_registers $clock $corner] {
      lassign $register arrival leaf gate
      if {$level eq "gate"} {
        if {$gate ne ""} {
          dict lappend groups $gate $arrival
        }
      } elseif {[string match BUF* [[[$block findInst $leaf] getMaster] getName]]} {
        dict lappend groups $leaf $arrival
      }
    }
    set delayed {}
    set added 0
    dict for {name arrivals} $groups {
      set missing [expr {$target - [arrival_mean $arrivals]}]
      if {$missing <= $tolerance} {
        continue
      }
      set inst [$block findInst $name]
      set pin [$inst findITerm [expr {$level eq "gate" ? "CLK" : "A"}]]
      set buffers [expr {min(8, max(1, int(round($missing / $step))))}]
      # a later stage's buffers are numbered on from the earlier stage's
      while {[$block findInst clock_balance_${::clock_balance_count}_0] ne "NULL"} {
        incr ::clock_balance_count
      }
      delay_clock_pin $pin $buffers clock_balance_$::clock_balance_count
      incr ::clock_balance_count
      dict set delayed $name [list [arrival_mean $arrivals] $buffers]
      incr added $buffers
    }
    incr total $added
    utl::report [format "%s %s round %d: target %.1f ps, %d delay buffers at %d of %d groups" $clock $level \
      $round [expr {1e12 * $target}] $added [dict size $delayed] [dict size $groups]]
    if {$added == 0 || $round == $rounds - 1} {
      break
    }
    eval $estimate
    # the step is measured on the groups just delayed
    set gained 0.0
    set used 0
    set after {}
    foreach register [clock_registers $clock $corner] {
      lassign $register arrival leaf gate
      set name [expr {$level eq "gate" ? $gate : $leaf}]
      if {[dict exists $delayed $name]} {
        dict lappend after $name $arrival
      }
    }
    dict for {name arrivals} $after {
      lassign [dict get $delayed $name] before buffers
      set gained [expr {$gained + [arrival_mean $arrivals] - $before}]
      incr used $buffers
    }
    if {$used > 0 && $gained > 0} {
      set step [expr {max(5e-12, $gained / $used)}]
    }
  }
  return $total
}
set ::clock_balance_count 0

# register spread of a clock, for the stage log
proc report_clock_registers {clock corner} {
  set registers [clock_registers $clock $corner]
  set arrivals [lmap register $registers { lindex $register 0 }]
  set ungated [lmap register $registers { expr {[lindex $register 2] eq "" ? [lindex $register 0] : [continue]} }]
  set gated [lmap register $registers { expr {[lindex $register 2] ne "" ? [lindex $register 0] : [continue]} }]
  utl::report [format "%s at %s: %d registers, mean %.1f ps, %.1f to %.1f ps; %d ungated at %.1f ps, %d gated at %.1f ps" \
    $clock $corner [llength $arrivals] [expr {1e12 * [arrival_mean $arrivals]}] \
    [expr {1e12 * [tcl::mathfunc::min {*}$arrivals]}] [expr {1e12 * [tcl::mathfunc::max {*}$arrivals]}] \
    [llength $ungated] [expr {1e12 * [arrival_mean $ungated]}] [llength $gated] [expr {1e12 * [arrival_mean $gated]}]]
}

# clock balance
# The ungated tree's root moves to meet the gated registers' mean, unless trim is 0, and the gates and then
# the leaves that come before the registers' percentile fraction are delayed to it.
proc balance_clock {clock corner fraction rounds trim estimate} {
  report_clock_registers $clock $corner
  if {$trim} {
    trim_register_root $clock $corner 0.0
    eval $estimate
    report_clock_registers $clock $corner
  }
  set target [arrival_percentile [clock_registers $clock $corner] $fraction]
  set gates [delay_early_groups $clock $corner gate $target 8e-12 $rounds $estimate]
  eval $estimate
  set leaves [delay_early_groups $clock $corner leaf $target 8e-12 $rounds $estimate]
  eval $estimate
  report_clock_registers $clock $corner
  utl::report "$clock: $gates delay buffers at gates and $leaves at leaves"
}

# macro clock pins after a later balance
# Delaying the early groups moves the registers' mean, so each partition's and write-buffer macro's leaf
# gets delay buffers in front of it until the macro meets its target again: a partition's flops at the
# registers' mean through its abstract's tree, a macro 50 ps ahead of it.
proc align_macro_clocks {clock corner tolerance} {
  set block [ord::get_db_block]
  set registers [clock_registers $clock $corner]
  set mean [arrival_mean [lmap register $registers { lindex $register 0 }]]
  lassign [partition_tree $clock $corner] least most
  set step 18e-12
  set added 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "hdm_channel"} {
      set pin [$inst findITerm core_clk]
      set target [expr {$mean - 0.5e-12 * ($least + $most)}]
    } elseif {$master eq "fakeram_256x128"} {
      set pin [$inst findITerm clk]
      set target [expr {$mean - 50e-12}]
    } else {
      continue
    }
    set arrival [arrival_at [$inst getName]/[[$pin getMTerm] getName] $clock $corner]
    if {$arrival eq "" || [$pin getNet] eq "NULL" || [[$pin getNet] getFirstOutput] eq "NULL"} {
      utl::error FLW 919 "$clock does not reach [$inst getName]"
    }
    set missing [expr {$target - $arrival}]
    if {$missing <= $tolerance} {
      continue
    }
    set leaf [[[$pin getNet] getFirstOutput] getInst]
    set buffers [expr {min(8, max(1, int(round($missing / $step))))}]
    while {[$block findInst clock_balance_${::clock_balance_count}_0] ne "NULL"} {
      incr ::clock_balance_count
    }
    delay_clock_pin [$leaf findITerm A] $buffers clock_balance_$::clock_balance_count
    incr added $buffers
    utl::report [format "%s: %.1f ps early, %d delay buffers ahead of %s" [$inst getName] \
      [expr {1e12 * $missing}] $buffers [$leaf getName]]
  }
  return $added
}
