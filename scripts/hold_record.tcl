source [file dirname [info script]]/../flow/scripts/reports.tcl

proc fail {message} {
  puts "HOLD ERROR $message"
  exit 1
}

set level $::env(HOLD_LEVEL)
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)

# libraries of the one corner, as the level's own stages read them
source $::env(PLATFORM_TCL)
if {$level eq "hdm_channel"} {
  set libraries [list slow $::env(CHANNEL_SLOW_LIBS) typ $::env(CHANNEL_TYPICAL_LIBS) fast $::env(CHANNEL_FAST_LIBS)]
} else {
  set typical [concat $::env(TC_NLDM_LIB_FILES) $::env(RAM_LIB) $::env(CHANNEL_DIR)/hdm_channel_typ.lib]
  set libraries [list slow $::env(TOP_SLOW_LIBS) typ $typical fast $::env(TOP_FAST_LIBS)]
}
if {![dict exists $libraries $corner]} {
  fail "unknown corner '$corner'"
}
define_corners $corner

# The kit's clock gates time their CLK to GCLK fall on the condition ENA + !ENA SE. With scan_en held at 1
# that condition is constant one, and OpenSTA then drops the unconditional rise arc between the same pins, so
# no rising edge leaves a gate in shift mode. The sessions read copies of such libraries without the condition.
file mkdir $::env(HOLD_LIBRARY_DIR)
set conditions 0
foreach file [dict get $libraries $corner] {
  if {![file exists $file]} {
    fail "missing library $file"
  }
  if {[file extension $file] ne ".gz"} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
                 $text {\1} text]
    if {$count > 0} {
      set file $::env(HOLD_LIBRARY_DIR)/[file tail $file]
      set channel [open $file w]
      puts -nonewline $channel $text
      close $channel
      incr conditions $count
    }
  }
  read_liberty -corner $corner $file
}
puts "HOLD GATE CONDITIONS $conditions"

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# nets named like their driving clock buffer get the suffix that the SPEF's copy was given
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename [$inst getName]_net
    incr renamed
  }
}
puts "HOLD RENAMED NETS $renamed"
if {$::env(HOLD_TREE)} {
  set ::clock_tree_built 1
}

# constraints and parasitics
# The SPEF is read ahead of the SDC, whose at_mean_arrival picks its reference register by the layout's clock
# latencies, and again after it, because the port loads that the SDC sets are timed wrongly until then.
if {$::env(HOLD_SPEF) ne ""} {
  read_spef -corner $corner $::env(HOLD_SPEF)
  read_sdc $::env(HOLD_SDC)
  if {$::env(HOLD_TREE)} {
    set_propagated_clock [all_clocks]
  }
  read_spef -corner $corner $::env(HOLD_SPEF)
  puts "HOLD PARASITICS extracted $::env(HOLD_SPEF)"
} else {
  read_sdc $::env(HOLD_SDC)
  if {$::env(HOLD_TREE)} {
    set_propagated_clock [all_clocks]
  }
  source $::env(SET_RC_TCL)
  # the top's own stages estimate clock wires on M5, where its tree is routed
  if {$level eq "anantapur_hdm"} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
  puts "HOLD PARASITICS estimated from placement"
}

# register clock pins that one edge of their clock never reaches, so that their hold goes untimed
set one_edge {}
foreach pin [all_registers -clock_pins] {
  if {([get_property $pin arrival_min_rise] eq "INF") != ([get_property $pin arrival_min_fall] eq "INF")} {
    lappend one_edge [get_full_name $pin]
  }
}
puts "HOLD ONE EDGE [llength $one_edge] [join [lrange $one_edge 0 2] {, }]"

# worst hold per launch and capture clock
# removal and clock-gating hold checks count with the hold checks, since all are min-delay checks.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set table [open $::env(HOLD_TABLE) w]
set scene [get_scenes $corner]
foreach launch $clocks {
  foreach capture $clocks {
    set worst [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
                 -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $worst] == 0} {
      continue
    }
    set path [lindex $worst 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set tns 0.0
    set violators 0
    set pins {}
    if {$slack < 0} {
      foreach path [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
                      -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr violators
        if {[catch {get_property [get_property $path endpoint] lib_pin_name} pin] || $pin eq ""} {
          set pin port
        }
        regsub {\[\d+\]$} $pin {} pin
        dict incr pins $pin
      }
    }
    set line [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%d\t%s" \
      $level $mode $corner $launch $capture $slack $tns $violators $endpoint]
    puts $table $line
    puts "HOLD PAIR $line"
    if {$violators > 0} {
      puts "HOLD MISSES $mode $corner $launch $capture by pin: $pins"
    }
  }
}
close $table

# hold buffers, in one session only
# hold cells are those that is_hold_cell names (flow/scripts/reports.tcl), which report_hold_buffers counts.
if {$::env(HOLD_BUFFERS)} {
  tee -quiet -variable summary report_hold_buffers
  if {![regexp {hold buffers (\d+), ([0-9.]+) um2, ([0-9.]+)% of ([0-9.]+) um2} $summary -> count area share total]} {
    fail "unparsed hold buffer summary '$summary'"
  }
  set masters {}
  foreach inst [$block getInsts] {
    if {[is_hold_cell [$inst getName]]} {
      dict incr masters [[$inst getMaster] getName]
    }
  }
  set others {}
  dict for {master number} $masters {
    if {![regexp {^(BUF|HB[0-9])} $master]} {
      lappend others "$master $number"
    }
  }
  puts "HOLD BUFFERS $count $area $share $total"
  puts "HOLD BUFFER MASTERS [lsort -stride 2 -index 1 -integer -decreasing $masters]"
  if {[llength $others] > 0} {
    puts "HOLD BUFFER OTHERS [join $others {, }]"
  }
}
puts "HOLD DONE $mode $corner"
