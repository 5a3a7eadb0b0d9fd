name,figure,value
anantapur_hdm,bench_flit_latency_cycles,9
anantapur_hdm,bench_req_per_kcycle,4000
anantapur_hdm,cell_area_um2,16200.1
anantapur_hdm,core_area_um2,133364
anantapur_hdm,die_area_um2,134947
anantapur_hdm,excepted_endpoints,0
anantapur_hdm,exceptions,5
anantapur_hdm,hold_slack_ns,-0.264126
anantapur_hdm,period_ns,1
anantapur_hdm,power_mw,432.206
anantapur_hdm,setup_slack_ns,-0.334272
anantapur_hdm,synth_cells,93372
anantapur_hdm,timed_endpoints,72256
anantapur_hdm,wire_length_um,2.11329e+06
hdm_channel,bench_flit_latency_cycles,9
hdm_channel,bench_req_per_kcycle,4000
hdm_channel,cell_area_um2,2983.08
hdm_channel,core_area_um2,6235.31
hdm_channel,die_area_um2,6601.91
hdm_channel,excepted_endpoints,62
hdm_channel,exceptions,8
hdm_channel,hold_slack_ns,0.004993
hdm_channel,max_delays_ns,1
hdm_channel,period_ns,1
hdm_channel,power_mw,42.4398
hdm_channel,setup_slack_ns,0.058642
hdm_channel,synth_cells,12018
hdm_channel,timed_endpoints,18388
hdm_channel,wire_length_um,180111
