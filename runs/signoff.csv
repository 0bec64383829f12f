name,figure,value
hamden_psw,bench_cpl_latency_cycles,11
hamden_psw,bench_cycles,32128
hamden_psw,bench_headers_per_cycle,0.5
hamden_psw,bench_words_per_cycle,1
hamden_psw,cell_area_um2,3919.28
hamden_psw,core_area_um2,211188
hamden_psw,die_area_um2,213182
hamden_psw,excepted_endpoints,232
hamden_psw,exceptions,12
hamden_psw,hold_slack_ns,-0.00744
hamden_psw,max_delays_ns,1
hamden_psw,multicycles,28
hamden_psw,period_ns,1
hamden_psw,power_mw,245.379
hamden_psw,setup_slack_ns,-0.060013
hamden_psw,synth_cells,11794
hamden_psw,timed_endpoints,29432
hamden_psw,wire_length_um,570200
psw_port,bench_cpl_latency_cycles,11
psw_port,bench_cycles,52036
psw_port,bench_headers_per_cycle,0.5
psw_port,bench_words_per_cycle,1
psw_port,cell_area_um2,7610.05
psw_port,core_area_um2,23903
psw_port,die_area_um2,24616.2
psw_port,excepted_endpoints,40
psw_port,exceptions,6
psw_port,hold_slack_ns,0.001857
psw_port,multicycles,19
psw_port,period_ns,1
psw_port,power_mw,43.0328
psw_port,setup_slack_ns,-0.016256
psw_port,synth_cells,47353
psw_port,timed_endpoints,35272
psw_port,wire_length_um,445606
psw_port_eco,bench_cpl_latency_cycles,11
psw_port_eco,bench_cycles,38591
psw_port_eco,bench_headers_per_cycle,0.5
psw_port_eco,bench_words_per_cycle,1
psw_port_eco,cell_area_um2,7444.4
psw_port_eco,core_area_um2,23903
psw_port_eco,die_area_um2,24616.2
psw_port_eco,eco_changed_pct,2.05306
psw_port_eco,excepted_endpoints,40
psw_port_eco,exceptions,6
psw_port_eco,hold_slack_ns,0.002285
psw_port_eco,multicycles,19
psw_port_eco,period_ns,1
psw_port_eco,power_mw,41.2215
psw_port_eco,setup_slack_ns,-0.000245
psw_port_eco,synth_cells,48039
psw_port_eco,timed_endpoints,33868
psw_port_eco,wire_length_um,437012
psw_switch,bench_cpl_latency_cycles,11
psw_switch,bench_cycles,38591
psw_switch,bench_headers_per_cycle,0.5
psw_switch,bench_words_per_cycle,1
psw_switch,cell_area_um2,9474.7
psw_switch,core_area_um2,47584.7
psw_switch,die_area_um2,48551.1
psw_switch,excepted_endpoints,40
psw_switch,exceptions,6
psw_switch,hold_slack_ns,-0.002645
psw_switch,multicycles,19
psw_switch,period_ns,1
psw_switch,power_mw,79.0846
psw_switch,setup_slack_ns,-0.027583
psw_switch,synth_cells,52356
psw_switch,timed_endpoints,42594
psw_switch,wire_length_um,839059
