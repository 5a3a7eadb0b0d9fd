source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/../scripts/scan.tcl
source [file dirname [info script]]/procs.tcl
read_db $::env(TOP_BUILD_DIR)/3_scan.odb
read_sdc $::env(TOP_FUNC_SDC)
# scan_en is let go, so that its net is repaired and the scan paths are timed like the others
unset_case_analysis [get_ports scan_en]
source $::env(SET_RC_TCL)

# the scan flops were swapped in by odb and may be resized like any other cell
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern ne "SDF*"} {
        lappend dont_use $pattern
    }
}
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tie cells
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}

# edge strips
# The strips north and south of the partition rows hold the port buffers only. T2's global placer filled them
# with request-buffer logic, whose nets then crossed the partitions on M7 alone and overflowed global routing,
# so their rows are withheld from the global placer and given back for the port buffers and legalization.
# Blockages are not used, because the global placer counts them into the fence regions and diverges.
proc strip_rows {block} {
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "hdm_channel"} { lappend partitions [$inst getBBox] }
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $partitions { $box xMin }]]
    set south [tcl::mathfunc::min {*}[lmap box $partitions { $box yMin }]]
    set north [tcl::mathfunc::max {*}[lmap box $partitions { $box yMax }]]
    set withheld {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $south && [$box yMax] > $south} { error "row [$row getName] straddles the south partition edge" }
        if {[$box yMin] < $north && [$box yMax] > $north} { error "row [$row getName] straddles the north partition edge" }
        if {[$box yMax] > $south && [$box yMin] < $north} continue
        if {[$box xMax] <= $x0} continue
        set spacing [$row getSpacing]
        set first [$box xMin]
        set y [lindex [$row getOrigin] 1]
        set start [expr {$first < $x0 ? $first + (($x0 - $first + $spacing - 1) / $spacing) * $spacing : $first}]
        set count [expr {([$box xMax] - $start) / $spacing}]
        lappend withheld [list [$row getName] [$row getSite] $start $y [$row getOrient] $count $spacing]
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set left [expr {($start - $first) / $spacing}]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site $first $y $orient HORIZONTAL $left $spacing
        }
    }
    return $withheld
}

set withheld_rows [strip_rows $block]
utl::report "place: [llength $withheld_rows] edge-strip rows withheld from the global placer"

# global placement
# The west pins are placed again, within the floorplan's constraint, once the logic behind them has a place.
# With the default 512 x 512 bins the placer stayed at 99% overflow until it diverged, so it gets 256 x 256.
set density 0.5
global_placement -skip_io -density $density -bin_grid_count 256
place_pins -hor_layers {M4 M6} -ver_layers {M5}
# The first placed top overflowed global routing over the request buffer and between the write-buffer pairs,
# so the second pass is routability driven as well.
global_placement -timing_driven -routability_driven -density $density -bin_grid_count 256

foreach spec $withheld_rows {
    lassign $spec name site x y orient count spacing
    odb::dbRow_create $block ${name}_strip $site $x $y $orient HORIZONTAL $count $spacing
}

# scan chains by placement
# The core_clk flops are ordered once over the whole core and cut in two halves, one chain each.
set chains [scan_chains $block {core core_clk config cfg_clk}]
set chain_of {}
dict for {chain flops} $chains {
    foreach inst $flops {
        dict set chain_of $inst $chain
    }
}
set core_flops [scan_order $block [dict get $chains core] 10]
set half [expr {[llength $core_flops] / 2}]
set length [scan_stitch $block [lrange $core_flops 0 [expr {$half - 1}]] {scan_in[16]} {scan_out[16]} $chain_of]
utl::report "scan: first core_clk chain of $length flops"
set length [scan_stitch $block [lrange $core_flops $half end] {scan_in[17]} {scan_out[17]} $chain_of]
utl::report "scan: second core_clk chain of $length flops"
set length [scan_stitch $block [scan_order $block [dict get $chains config] 10] {scan_in[18]} {scan_out[18]} $chain_of]
utl::report "scan: cfg_clk chain of $length flops"

# port buffers and electrical repair
buffer_ports
estimate_parasitics -placement
repair_design

# setup repair at the slow corner
# The passes are bounded, so that a path that the RTL must fix stops the repair early.
repair_timing -setup -repair_tns 20 -max_passes 10

# legalization
fence_new_cells
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(TOP_BUILD_DIR)/4_place.odb

# setup at the slow corner by group
# Paths are sorted into groups by their ends here, and only their ends are kept, because a later search
# invalidates the path objects. Groups are not made with group_path, which crashes the timer once a clock's own
# group is left empty.
estimate_parasitics -placement
set rams [dict create]
foreach cell [get_cells -filter {ref_name == fakeram_256x128}] {
    dict set rams [get_full_name $cell] 1
}

proc path_group {path rams} {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    foreach {pattern group} {^lnk_ link ^s_axil_ config {^(mc\d|ch_rst_n)} controller} {
        if {[regexp $pattern $from]} { return ${group}_in }
        if {[regexp $pattern $to]} { return ${group}_out }
    }
    if {[regexp {^u_chan} $to]} { return partition_in }
    if {[regexp {^u_chan} $from]} { return partition_out }
    if {[dict exists $rams [file dirname $from]] || [dict exists $rams [file dirname $to]]} { return write_buffer }
    return [get_name [get_property $path endpoint_clock]]
}

set worst [dict create]
set total [dict create]
set failing [dict create]
set examples [dict create]
foreach path [find_timing_paths -scenes slow -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set group [path_group $path $rams]
    set slack [get_property $path slack]
    if {![dict exists $worst $group]} {
        dict set worst $group $slack
        dict set total $group 0.0
        dict set failing $group 0
    }
    if {[llength [dict get [dict merge [dict create $group {}] $examples] $group]] < 3} {
        dict lappend examples $group [list [get_property $path startpoint] [get_property $path endpoint]]
    }
    if {$slack < 0} {
        dict set total $group [expr {[dict get $total $group] + $slack}]
        dict incr failing $group
    }
}
set report [open $::env(TOP_BUILD_DIR)/4_place_timing.rpt w]
puts $report [format "%-16s %10s %12s %8s" group wns_ps tns_ps failing]
foreach group [lsort [dict keys $worst]] {
    puts $report [format "%-16s %10.1f %12.1f %8d" $group [dict get $worst $group] [dict get $total $group] [dict get $failing $group]]
}
close $report
set paths_report $::env(TOP_BUILD_DIR)/4_place_paths.rpt
file delete $paths_report
foreach group [lsort [dict keys $examples]] {
    foreach ends [dict get $examples $group] {
        report_checks -from [lindex $ends 0] -to [lindex $ends 1] -scenes slow \
            -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 >> $paths_report
    }
}

# utilization by spine region
# Cells count where their centre lies, and rows give the capacity.
proc fill {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set cells 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        incr count
    }
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$dx > 0 && $dy > 0} { set rows [expr {$rows + double($dx) * $dy}] }
    }
    list $count [expr {$cells / $dbu / $dbu}] [expr {$rows / $dbu / $dbu}]
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set spine_y0 0
set spine_y1 [um [$die yMax]]
set rams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "hdm_channel"} {
        if {[$inst getOrient] eq "R0"} {
            set spine_y1 [expr {min($spine_y1, [um [[$inst getBBox] yMin]])}]
        } else {
            set spine_y0 [expr {max($spine_y0, [um [[$inst getBBox] yMax]])}]
        }
    }
    if {$master eq "fakeram_256x128"} { lappend rams $inst }
}
set rams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rams]
set areas [list spine_west [list [um [$core xMin]] $spine_y0 [um [[[lindex $rams 0] getBBox] xMin]] $spine_y1]]
foreach {west east} $rams number {0 1 2 3} {
    lappend areas pair_channel_$number [list [um [[$west getBBox] xMax]] [um [[$west getBBox] yMin]] \
        [um [[$east getBBox] xMin]] [um [[$east getBBox] yMax]]]
}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend areas [$region getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lappend areas core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

set report [open $::env(TOP_BUILD_DIR)/4_place_utilization.rpt w]
puts $report [format "%-18s %8s %10s %10s %6s" area cells cell_um2 row_um2 util]
foreach {name box} $areas {
    lassign [fill {*}$box] count cells rows
    puts $report [format "%-18s %8d %10.1f %10.1f %5.1f%%" $name $count $cells $rows [expr {$rows > 0 ? 100 * $cells / $rows : 0}]]
}
close $report
