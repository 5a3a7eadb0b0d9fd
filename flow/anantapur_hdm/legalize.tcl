source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/legalization.tcl
read_db $::env(TOP_BUILD_DIR)/4_place_global.odb
read_sdc $::env(TOP_FUNC_SDC)
unset_case_analysis [get_ports scan_en]
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bus register strips
# The bus register's gap keeps its rows at the strips' heights through global placement, which diverged
# without them, and loses them now, with their tap cells, so that legalization moves those cells beside the
# macros and the gap's strips carry wires alone, as the pairs' strips do. In T17b the gap's strips held 356
# cells, and 928 of its 968 routing markers lay at the gap, most of them in its strips and at the macro
# corners facing it. A placement blockage there left the tap cells off every row (DPL-0004).
proc clear_strip {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
        if {[$box xMin] < $x0 || [$box xMax] > $x1} {
            utl::error FLW 950 "row [$row getName] reaches past the bus register's gap"
        }
        lappend rows $row [$box xMin] [$box yMin] [$box xMax]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
        set cell [$inst getBBox]
        foreach {row row_x0 row_y row_x1} $rows {
            if {[$cell yMin] == $row_y && [$cell xMin] >= $row_x0 && [$cell xMax] <= $row_x1} {
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    foreach {row row_x0 row_y row_x1} $rows {
        odb::dbRow_destroy $row
    }
}

set gap [lindex [[$block findRegion bus_register] getBoundaries] 0]
set ram_y0 [$gap yMax]
set ram_y1 [$gap yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set ram_y0 [expr {min($ram_y0, [[$inst getBBox] yMin])}]
        set ram_y1 [expr {max($ram_y1, [[$inst getBBox] yMax])}]
    }
}
clear_strip [$gap xMin] [$gap yMin] [$gap xMax] $ram_y0
clear_strip [$gap xMin] $ram_y1 [$gap xMax] [$gap yMax]
utl::report [format "bus register strips cleared: x %.2f to %.2f um, y %.2f to %.2f and %.2f to %.2f um" \
    [expr {[$gap xMin] / double($dbu)}] [expr {[$gap xMax] / double($dbu)}] [expr {[$gap yMin] / double($dbu)}] \
    [expr {$ram_y0 / double($dbu)}] [expr {$ram_y1 / double($dbu)}] [expr {[$gap yMax] / double($dbu)}]]

# legalization
if {[catch legalize_cells message]} {
    # the cells left where the global placer put them are listed for reading, with the database as it stands
    write_db $::env(TOP_BUILD_DIR)/4_place_failed.odb
    check_placement -verbose -report_file $::env(TOP_BUILD_DIR)/4_place_failed.rpt
    error "legalize: $message"
}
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
