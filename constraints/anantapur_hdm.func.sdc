# core and configuration clocks
# cfg_clk is divided 2:1 from core_clk outside the block with its edges aligned, so both start at 0 and every
# path between them is timed from the nearest edges.
create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports core_clk]
create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]

# channel clocks
foreach channel {0 1 2 3 4 5 6 7} {
    create_clock -name ch_clk$channel -period 1250 -waveform {0 625} [get_ports ch_clk$channel]
}
set_clock_uncertainty -setup 37.5 [get_clocks ch_clk*]

set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Functional mode holds scan_mode low, so every clock mux passes its functional clock.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode holds scan_en low, so scan flops and clock-gate test enables take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds scan_clk low. The partitions' scan_clk pins take the muxed core clock, but their
# views clock those pins for shift mode only, and in this mode each partition's own clock mux passes ch_clk,
# so the pins are held low too.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_pins u_chan*/scan_clk]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The write-buffer macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# link layer
set link [at_mean_arrival core_clk]
set link_inputs [get_ports -filter {direction == input} lnk_*]
set link_outputs [get_ports -filter {direction == output} lnk_*]
set_input_delay {*}$link -max 650 $link_inputs
set_input_delay {*}$link -min 0 $link_inputs
set_output_delay {*}$link -max 650 $link_outputs
set_output_delay {*}$link -min 0 $link_outputs
set_input_delay {*}$link -max 500 [get_ports core_rst_n]
set_input_delay {*}$link -min 0 [get_ports core_rst_n]

# axi4-lite configuration
set config [at_mean_arrival cfg_clk]
set config_inputs [get_ports -filter {direction == input} s_axil_*]
set config_outputs [get_ports -filter {direction == output} s_axil_*]
set_input_delay {*}$config -max 800 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 800 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs
set_input_delay {*}$config -max 1000 [get_ports cfg_rst_n]
set_input_delay {*}$config -min 0 [get_ports cfg_rst_n]

# memory controller ports
foreach channel {0 1 2 3 4 5 6 7} {
    set controller [at_mean_arrival ch_clk$channel]
    set controller_inputs [get_ports [list mc${channel}_ready ch_rst_n$channel]]
    set controller_outputs [get_ports -filter {direction == output} mc${channel}_*]
    set_input_delay {*}$controller -max 562.5 $controller_inputs
    set_input_delay {*}$controller -min 0 $controller_inputs
    set_output_delay {*}$controller -max 562.5 $controller_outputs
    set_output_delay {*}$controller -min 0 $controller_outputs
}

# scan chain ends
# Chain ports keep a budget in functional mode, on the clock of their chain: [2N] is partition N's core
# side, [2N+1] its channel side, [16] and [17] the top's core_clk chains and [18] its cfg_clk chain. The
# 300 ps leave the partition pins their own 400 ps.
set core_chains [list {scan_in[16]} {scan_in[17]} {scan_out[16]} {scan_out[17]}]
foreach channel {0 1 2 3 4 5 6 7} {
    set core_side [expr {2 * $channel}]
    set channel_side [expr {2 * $channel + 1}]
    lappend core_chains "scan_in\[$core_side\]" "scan_out\[$core_side\]"
    set controller [at_mean_arrival ch_clk$channel]
    set_input_delay {*}$controller -max 300 [get_ports "scan_in\[$channel_side\]"]
    set_input_delay {*}$controller -min 0 [get_ports "scan_in\[$channel_side\]"]
    set_output_delay {*}$controller -max 300 [get_ports "scan_out\[$channel_side\]"]
    set_output_delay {*}$controller -min 0 [get_ports "scan_out\[$channel_side\]"]
}
set core_chain_inputs [get_ports -filter {direction == input} $core_chains]
set core_chain_outputs [get_ports -filter {direction == output} $core_chains]
set_input_delay {*}$link -max 300 $core_chain_inputs
set_input_delay {*}$link -min 0 $core_chain_inputs
set_output_delay {*}$link -max 300 $core_chain_outputs
set_output_delay {*}$link -min 0 $core_chain_outputs
set_input_delay {*}$config -max 300 [get_ports {scan_in[18]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$config -max 300 [get_ports {scan_out[18]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[18]}]
