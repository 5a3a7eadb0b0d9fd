source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ch_clk -period 1250 [get_ports ch_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks ch_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode off
# scan_mode selects ch_clk at the channel clock mux and scan_en holds the scan flops on their functional inputs
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register files have a typical view only, so they carry twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# abstracts are written with ideal clock ports, because write_timing_model adds this driver to every arc
if {![info exists ::env(HDM_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk ch_clk}]
}
set_load 5 [all_outputs]

# inner edge, core_clk
# requests and bus lines leave the top's dispatch and bus registers up to about 150 um away,
# so they arrive 400 ps after the clock; the top's credit counters need 400 ps after the port
set inner_inputs [get_ports {core_rst_n req_valid req_write req_tag[*] req_addr[*] req_mode[*] wd_valid wd_data[*]}]
set inner_outputs [get_ports {req_crd req_drop wd_crd chan_up}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 $inner_inputs
set_input_delay {*}$outside -min 0 $inner_inputs
set_output_delay {*}$outside -max 400 $inner_outputs
set_output_delay {*}$outside -min 0 $inner_outputs

# outer edge, ch_clk
# 50% of the ch_clk period each way, which leaves 5% for the top's buffers in the edge strip
set outer_inputs [get_ports {ch_rst_n mc_ready}]
set outer_outputs [get_ports {mc_valid mc_write mc_last mc_tag[*] mc_rank mc_bg[*] mc_bank[*] mc_row[*] mc_col[*] mc_wdata[*] mc_wecc[*]}]
set outside [at_mean_arrival ch_clk]
set_input_delay {*}$outside -max 625 $outer_inputs
set_input_delay {*}$outside -min 0 $outer_inputs
set_output_delay {*}$outside -max 625 $outer_outputs
set_output_delay {*}$outside -min 0 $outer_outputs

# scan chains
# each chain runs on the clock of its own side, and its ends keep the inner-edge budget
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]
set outside [at_mean_arrival ch_clk]
set_input_delay {*}$outside -max 400 [get_ports {scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[1]}]

# core_clk and ch_clk crossings
# only Gray pointers and two-flop synchronizers cross; one core period bounds the skew between pointer bits
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ch_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ch_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ch_clk]
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks core_clk]
