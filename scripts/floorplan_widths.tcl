proc fail {message} {
  puts "WIDTHS ERROR $message"
  exit 1
}

read_db $::env(WIDTHS_TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc gap {kind name value} {
  puts [format "WIDTHS GAP %s %s %.3f" $kind $name [um $value]]
}

# partitions, in rows by their lower edge
set rows [dict create]
set master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hdm_channel"} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$inst getName]]
    set master [$inst getMaster]
  }
}
set count [llength [concat {*}[dict values $rows]]]
if {$count != 8 || [dict size $rows] != 2} {
  fail "expected eight partitions in two rows, found $count in [dict size $rows]"
}

# spine from the fences of the bus and dispatch registers, which span its height
# The request buffer's band reaches beyond the spine, so only these two fences count.
set spine_y0 ""
set spine_y1 ""
foreach region [$block getRegions] {
  if {[$region getName] ni {bus_register dispatch_register}} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend spine_y0 [$box yMin]
    lappend spine_y1 [$box yMax]
  }
}
if {[llength [lsort -unique $spine_y0]] != 1 || [llength [lsort -unique $spine_y1]] != 1} {
  fail "no spine: the fence regions span {[lsort -unique $spine_y0]} to {[lsort -unique $spine_y1]}"
}
set spine_y0 [lindex $spine_y0 0]
set spine_y1 [lindex $spine_y1 0]
puts [format "WIDTHS SPINE %.3f %.3f" [um $spine_y0] [um $spine_y1]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    if {[$box yMin] < $spine_y0 || [$box yMax] > $spine_y1} {
      fail "write-buffer macro [$inst getName] leaves the spine"
    }
  }
}

# gaps along each row, to the spine and to the die
foreach y [lsort -integer [dict keys $rows]] {
  set row [lsort -integer -index 0 [dict get $rows $y]]
  set top [lindex $row 0 2]
  set side [expr {$top <= $spine_y0 ? "south" : "north"}]
  foreach partition $row {
    lassign $partition x0 x1 y1 name
    if {$y1 != $top} {
      fail "$name is not as tall as its row"
    }
    if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y < [$core yMin] || $y1 > [$core yMax]} {
      fail "$name leaves the core"
    }
  }
  gap die_end "$side west [lindex $row 0 3]" [expr {[lindex $row 0 0] - [$die xMin]}]
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [lindex $row [expr {$index - 1}]]
    set east [lindex $row $index]
    gap channel "[lindex $west 3] [lindex $east 3]" [expr {[lindex $east 0] - [lindex $west 1]}]
  }
  gap die_end "$side east [lindex $row end 3]" [expr {[$die xMax] - [lindex $row end 1]}]
  if {$side eq "south"} {
    gap spine "south row" [expr {$spine_y0 - $top}]
    gap die_edge "south row" [expr {$y - [$die yMin]}]
  } else {
    gap spine "north row" [expr {$y - $spine_y1}]
    gap die_edge "north row" [expr {[$die yMax] - $top}]
  }
}

# partition floorplan: its utilization and its size against the abstract that the top placed
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(WIDTHS_CHANNEL_ODB)
set channel [[$floorplan getChip] getBlock]
set channel_dbu [$channel getDbUnitsPerMicron]
set area 0.0
foreach inst [$channel getInsts] {
  set cell [$inst getMaster]
  set area [expr {$area + double([$cell getWidth]) * [$cell getHeight]}]
}
set channel_core [$channel getCoreArea]
set channel_die [$channel getDieArea]
puts [format "WIDTHS UTILIZATION %.2f %.1f %.1f" [expr {100.0 * $area / ([$channel_core dx] * double([$channel_core dy]))}] \
  [expr {$area / $channel_dbu / $channel_dbu}] [expr {double([$channel_core dx]) * [$channel_core dy] / $channel_dbu / $channel_dbu}]]
puts [format "WIDTHS SIZE %.3f %.3f %.3f %.3f" [expr {double([$channel_die dx]) / $channel_dbu}] \
  [expr {double([$channel_die dy]) / $channel_dbu}] [um [$master getWidth]] [um [$master getHeight]]]
puts "WIDTHS DONE"
