# controller port budgets at the top
# The constraints count the budgets of the controller ports (mcN_*, ch_rst_nN) and of the channel-side
# scan ports (scan_in and scan_out [2N+1]) from the ch_clkN register nearest the mean arrival. At the top,
# the partitions are Liberty views and no ch_clkN register is visible, so the budgets fall back to the bare
# clock edge, while every ch_clk arc of the views includes the partition's own tree. Hold repair then put
# about 580 ps of buffers on each mcN_ready that a flat run doesn't need, and flat setup missed by about
# 330 ps at the partition's skid gate behind them (record T10). This sets the same budgets again, moved by
# the routed partition's mean ch_clk register arrival: late by the slow corner's mean, early by the fast
# corner's, so that the top times these ports as a flat run does. The budgets repeat the constraints'
# figures in the section "memory controller ports" and "scan chain ends".
proc controller_budgets_at_top {} {
  set means {}
  foreach corner {slow fast} {
    set path $::env(CHANNEL_DIR)/hdm_channel_ch_clk_$corner.txt
    set file [open $path]
    set mean [string trim [read $file]]
    close $file
    if {![string is double -strict $mean] || $mean <= 0} {
      utl::error FLW 941 "$path holds no mean arrival: '$mean'"
    }
    dict set means $corner $mean
  }
  set late [dict get $means slow]
  set early [dict get $means fast]
  foreach channel {0 1 2 3 4 5 6 7} {
    set clock [list -clock ch_clk$channel]
    set side [expr {2 * $channel + 1}]
    set inputs [get_ports [list mc${channel}_ready ch_rst_n$channel]]
    set outputs [get_ports -filter {direction == output} mc${channel}_*]
    set_input_delay {*}$clock -max [expr {562.5 + $late}] $inputs
    set_input_delay {*}$clock -min [expr {0 + $early}] $inputs
    set_output_delay {*}$clock -max [expr {562.5 - $late}] $outputs
    set_output_delay {*}$clock -min [expr {0 - $early}] $outputs
    set_input_delay {*}$clock -max [expr {300 + $late}] [get_ports "scan_in\[$side\]"]
    set_input_delay {*}$clock -min [expr {0 + $early}] [get_ports "scan_in\[$side\]"]
    set_output_delay {*}$clock -max [expr {300 - $late}] [get_ports "scan_out\[$side\]"]
    set_output_delay {*}$clock -min [expr {0 - $early}] [get_ports "scan_out\[$side\]"]
  }
  utl::report "controller port budgets moved by the partition's mean ch_clk arrival: $late ps late, $early ps early"
}
