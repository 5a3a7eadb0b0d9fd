set level $::env(DESIGN_NAME)
set report_file $::env(IR_REPORT)
set work $::env(IR_WORK)
set supply 0.63
set limit_pct [expr {$level eq "hdm_channel" ? 0.5 : 2.0}]
set limit_note ""
if {[info exists ::env(IR_LIMIT_PCT)] && $::env(IR_LIMIT_PCT) ne ""} {
    set limit_pct $::env(IR_LIMIT_PCT)
    set limit_note " from IR_LIMIT_PCT"
}

proc fail {message} {
    catch {close $::report}
    set stream [open $::report_file a]
    puts $stream "error: $message"
    puts $stream "IR-ROUTED $::level FAIL"
    close $stream
    puts "IR-ROUTED ERROR $message"
    exit 1
}

set report [open $report_file w]
foreach name {IR_ODB IR_SPEF} {
    if {![file exists $::env($name)]} {
        fail "missing $::env($name)"
    }
}

# libraries and design
if {$level eq "hdm_channel"} {
    source $::env(PLATFORM_TCL)
    define_corners slow
    foreach lib $::env(CHANNEL_SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    set sdc $::env(CHANNEL_FUNC_SDC)
} else {
    source [file dirname [info script]]/../anantapur_hdm/libraries.tcl
    set sdc $::env(TOP_FUNC_SDC)
}
read_db $::env(IR_ODB)
read_sdc $sdc
read_spef -corner slow $::env(IR_SPEF)
puts $report "database: $::env(IR_ODB) ([clock format [file mtime $::env(IR_ODB)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
puts $report "parasitics: $::env(IR_SPEF) ([clock format [file mtime $::env(IR_SPEF)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::find_scene slow]

# The kit's LEF has no resistances, so the layers get the per-square and per-cut values of the sign-off
# drop analysis.
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

# cell power
set_power_activity -input -activity 0.1
set cell_watts 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_watts [expr {$cell_watts + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]}]
    incr cells
}
if {$cells == 0} {
    fail "no standard cells in $::env(IR_ODB)"
}

# macro power
# Each two-clock macro draws 3 mW and each write-buffer macro 5 mW. At the top each partition draws what
# its own routed analysis reported.
if {$level eq "anantapur_hdm"} {
    set partition_report $::env(IR_PARTITION_REPORT)
    set text ""
    if {[file exists $partition_report]} {
        set stream [open $partition_report]
        set text [read $stream]
        close $stream
    }
    if {![regexp {total ([0-9.]+) mW} $text -> partition_mw]} {
        fail "no partition power in $partition_report"
    }
    set partition_watts [expr {1e-3 * $partition_mw}]
}
set macro_watts [dict create]
set macros [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob $master {
        fakeregfile_* { set watts 3e-3 }
        fakeram_256x128 { set watts 5e-3 }
        hdm_channel { set watts $partition_watts }
        default { continue }
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner slow
    if {![dict exists $macro_watts $master]} {
        dict set macro_watts $master 0.0
    }
    dict set macro_watts $master [expr {[dict get $macro_watts $master] + $watts}]
    dict incr macros $master
}
set total [expr {$cell_watts + [tcl::mathop::+ 0.0 {*}[dict values $macro_watts]]}]
set line [format "power: cells %.2f mW (%d cells)" [expr {1e3 * $cell_watts}] $cells]
dict for {master watts} $macro_watts {
    append line [format ", %s %.2f mW (%d)" $master [expr {1e3 * $watts}] [dict get $macros $master]]
}
puts $report $line
puts $report [format "total %.2f mW at %.2f V" [expr {1e3 * $total}] $supply]
if {$level eq "anantapur_hdm"} {
    puts $report "partition power from $partition_report"
}

# supply sources
# At the top every bump feeds its M9 strap at the points of the power grid stage, each 1.6 um square.
# A partition is fed where the top's M7 straps cross its M6 pin straps of the same net, every 10.8 um a net
# with VDD and VSS 5.4 um apart. Their phase depends on where the partition is placed, so the analysis is
# repeated over one M7 pitch in steps of 0.216 um, half the grid of the partition origins, or for the
# phases in IR_STRAP_PHASES (um from the west edge to the centre of a VDD strap).
set cases {}
set model crossings
if {[info exists ::env(IR_PARTITION_SOURCES)] && $::env(IR_PARTITION_SOURCES) ne ""} {
    set model $::env(IR_PARTITION_SOURCES)
}
if {$level eq "hdm_channel" && $model eq "pins"} {
    foreach net {VDD VSS} voltage [list $supply 0.0] {
        set count 0
        foreach bterm [[$block findNet $net] getBTerms] {
            foreach bpin [$bterm getBPins] {
                incr count [llength [$bpin getBoxes]]
            }
        }
        lappend cases $net $voltage "whole pins" "" $count
    }
    puts $report "sources: the whole M6 pin straps (IR_PARTITION_SOURCES=pins), for comparison only"
} elseif {$level eq "hdm_channel"} {
    set pitch 10.8
    set strap_width 0.544
    set phases {}
    for {set step 0} {$step < 50} {incr step} {
        lappend phases [format %.3f [expr {0.216 * $step}]]
    }
    if {[info exists ::env(IR_STRAP_PHASES)] && $::env(IR_STRAP_PHASES) ne ""} {
        set phases $::env(IR_STRAP_PHASES)
    }
    set west [expr {[[$block getDieArea] xMin] / double($dbu)}]
    foreach phase $phases {
        foreach net {VDD VSS} voltage [list $supply 0.0] shift [list 0.0 [expr {$pitch / 2}]] {
            set file $work/sources_${net}_$phase.csv
            set stream [open $file w]
            set count 0
            foreach bterm [[$block findNet $net] getBTerms] {
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] {
                        if {[[$box getTechLayer] getName] ne "M6"} continue
                        set x0 [expr {[$box xMin] / double($dbu)}]
                        set x1 [expr {[$box xMax] / double($dbu)}]
                        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                        set x [expr {$west + fmod($phase + $shift, $pitch)}]
                        for {} {$x < $x1} {set x [expr {$x + $pitch}]} {
                            if {$x < $x0} continue
                            puts $stream [format "%.3f,%.3f,%.3f,%s" $x $y $strap_width $voltage]
                            incr count
                        }
                    }
                }
            }
            close $stream
            if {$count == 0} {
                fail "no $net crossings on M6 pins at phase $phase"
            }
            lappend cases $net $voltage "phase $phase um" $file $count
        }
    }
    puts $report "sources: M6 pin straps at the crossings of the top's M7 straps (pitch $pitch um, width\
        $strap_width um), [llength $phases] M7 phases from [lindex $phases 0] to [lindex $phases end] um\
        from the west edge"
} else {
    # The bumps' feed points are the sign-off configuration's [power] sources, on the M9 straps' centre
    # lines (scripts/power_sources.py), each read as a 1.6 um square.
    set points $::env(IR_SOURCES)
    if {![file exists $points]} {
        fail "missing $points"
    }
    set stream [open $points]
    set lines [split [read $stream] \n]
    close $stream
    set files [dict create]
    set counts [dict create]
    set net ""
    set number {-?[0-9]+(?:\.[0-9]+)?}
    foreach line $lines {
        if {[regexp {^sources\.(VDD|VSS) = \[$} $line -> net]} {
            if {[dict exists $files $net]} {
                fail "$net feed points listed twice in $points"
            }
            dict set files $net [open $work/sources_$net.csv w]
            dict set counts $net 0
            continue
        }
        if {$net eq ""} continue
        if {$line eq "\]"} {
            set net ""
            continue
        }
        if {![regexp "^  \\\[\"M9\", ($number), ($number)\\\],\$" $line -> x y]} {
            fail "unparsed feed point line in $points: $line"
        }
        puts [dict get $files $net] [format "%s,%s,1.6,%s" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
        dict incr counts $net
    }
    if {$net ne ""} {
        fail "the $net feed point list in $points has no end"
    }
    foreach net {VDD VSS} voltage [list $supply 0.0] {
        if {![dict exists $files $net] || [dict get $counts $net] == 0} {
            fail "no $net feed points in $points"
        }
        close [dict get $files $net]
        lappend cases $net $voltage "bumps" $work/sources_$net.csv [dict get $counts $net]
    }
    puts $report "sources: bump feed points on M9, 1.6 um squares, from the \[power\] sources of $points"
}

# static drop
proc worst_drop {net voltage sources result} {
    set_pdnsim_net_voltage -net $net -voltage $voltage -corner slow
    if {$sources eq ""} {
        analyze_power_grid -net $net -corner slow -voltage_file $result
    } else {
        analyze_power_grid -net $net -corner slow -vsrc $sources -voltage_file $result
    }
    set stream [open $result]
    set columns [split [gets $stream] ,]
    set at_instance [lsearch $columns Instance]
    set at_voltage [lsearch $columns Voltage]
    set worst 0.0
    set worst_partition 0.0
    set where ""
    set rows 0
    while {[gets $stream line] >= 0} {
        set row [split $line ,]
        set drop [expr {abs([lindex $row $at_voltage] - $voltage)}]
        set inst [string map {\\ {}} [lindex $row $at_instance]]
        if {$drop > $worst} {
            set worst $drop
            set where $inst
        }
        if {[string match u_chan* $inst] && $drop > $worst_partition} {
            set worst_partition $drop
        }
        incr rows
    }
    close $stream
    if {$rows == 0 || $at_voltage < 0} {
        error "no instance voltages in $result"
    }
    list $worst $where $worst_partition
}

set worst [dict create VDD 0.0 VSS 0.0]
set where [dict create]
foreach {net voltage case sources count} $cases {
    set result $work/voltage_$net.csv
    if {[catch {worst_drop $net $voltage $sources $result} drop]} {
        fail "$net ($case): $drop"
    }
    lassign $drop volts inst partition_volts
    set line [format "%s, %s, %d sources: worst %.3f mV (%.3f%%) at %s" $net $case $count \
        [expr {1e3 * $volts}] [expr {100 * $volts / $supply}] $inst]
    if {$level eq "anantapur_hdm"} {
        append line [format ", worst at a partition %.3f mV (%.3f%%)" [expr {1e3 * $partition_volts}] \
            [expr {100 * $partition_volts / $supply}]]
    }
    puts $report $line
    if {$volts >= [dict get $worst $net]} {
        dict set worst $net $volts
        dict set where $net "$inst, $case"
        file rename -force $result $work/voltage_${net}_worst.csv
    }
    file delete $result
}

# verdict
set missed 0
foreach net {VDD VSS} {
    set volts [dict get $worst $net]
    set pct [expr {100 * $volts / $supply}]
    set met [expr {$pct <= $limit_pct}]
    if {!$met} {
        set missed 1
    }
    puts $report [format "%s worst: %.3f mV (%.3f%% of %.2f V, limit %s%%%s) at %s, %s" $net [expr {1e3 * $volts}] \
        $pct $supply $limit_pct $limit_note [dict get $where $net] [expr {$met ? "met" : "missed"}]]
}
puts $report "IR-ROUTED $level [expr {$missed ? "FAIL" : "PASS"}]"
close $report
exit $missed
