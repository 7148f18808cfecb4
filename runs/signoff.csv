name,figure,value
tevel_ucm,bench_cycles_per_request,4
tevel_ucm,cell_area_um2,14313.8
tevel_ucm,core_area_um2,89506.7
tevel_ucm,die_area_um2,90530.4
tevel_ucm,excepted_endpoints,32
tevel_ucm,exceptions,4
tevel_ucm,hold_slack_ns,0.008106
tevel_ucm,max_delays_ns,1
tevel_ucm,period_ns,1
tevel_ucm,power_mw,144.197
tevel_ucm,setup_slack_ns,0.065544
tevel_ucm,synth_cells,75085
tevel_ucm,timed_endpoints,73514
tevel_ucm,wire_length_um,1.32009e+06
tevel_ucm_2,bench_cycles_per_request,4
tevel_ucm_2,cell_area_um2,14938.8
tevel_ucm_2,core_area_um2,89506.7
tevel_ucm_2,die_area_um2,90530.4
tevel_ucm_2,excepted_endpoints,32
tevel_ucm_2,exceptions,4
tevel_ucm_2,hold_slack_ns,0.01025
tevel_ucm_2,max_delays_ns,1
tevel_ucm_2,period_ns,1
tevel_ucm_2,power_mw,145.582
tevel_ucm_2,setup_slack_ns,0.056824
tevel_ucm_2,synth_cells,75030
tevel_ucm_2,timed_endpoints,73578
tevel_ucm_2,wire_length_um,1.30819e+06
tevel_ucm_22,bench_cycles_per_request,4
tevel_ucm_22,cell_area_um2,14953.2
tevel_ucm_22,core_area_um2,89506.7
tevel_ucm_22,die_area_um2,90530.4
tevel_ucm_22,excepted_endpoints,32
tevel_ucm_22,exceptions,4
tevel_ucm_22,hold_slack_ns,0.009914
tevel_ucm_22,max_delays_ns,1
tevel_ucm_22,period_ns,1
tevel_ucm_22,power_mw,145.52
tevel_ucm_22,setup_slack_ns,0.05643
tevel_ucm_22,synth_cells,74688
tevel_ucm_22,timed_endpoints,73578
tevel_ucm_22,wire_length_um,1.31036e+06
tevel_ucm_eco1,bench_cycles_per_request,4
tevel_ucm_eco1,cell_area_um2,14354
tevel_ucm_eco1,core_area_um2,89506.7
tevel_ucm_eco1,die_area_um2,90530.4
tevel_ucm_eco1,excepted_endpoints,32
tevel_ucm_eco1,exceptions,4
tevel_ucm_eco1,hold_slack_ns,0.008106
tevel_ucm_eco1,max_delays_ns,1
tevel_ucm_eco1,period_ns,1
tevel_ucm_eco1,power_mw,144.236
tevel_ucm_eco1,setup_slack_ns,0.048343
tevel_ucm_eco1,synth_cells,75030
tevel_ucm_eco1,timed_endpoints,73578
tevel_ucm_eco1,wire_length_um,1.34555e+06
tevel_ucm_eco2,bench_cycles_per_request,4
tevel_ucm_eco2,cell_area_um2,14354.8
tevel_ucm_eco2,core_area_um2,89506.7
tevel_ucm_eco2,die_area_um2,90530.4
tevel_ucm_eco2,excepted_endpoints,32
tevel_ucm_eco2,exceptions,4
tevel_ucm_eco2,hold_slack_ns,0.008106
tevel_ucm_eco2,max_delays_ns,1
tevel_ucm_eco2,period_ns,1
tevel_ucm_eco2,power_mw,144.435
tevel_ucm_eco2,setup_slack_ns,0.012803
tevel_ucm_eco2,synth_cells,75030
tevel_ucm_eco2,timed_endpoints,73578
tevel_ucm_eco2,wire_length_um,1.34572e+06
ucm_bank,bench_cycles_per_request,4
ucm_bank,cell_area_um2,232.507
ucm_bank,core_area_um2,2433.58
ucm_bank,die_area_um2,2486.76
ucm_bank,excepted_endpoints,0
ucm_bank,exceptions,2
ucm_bank,hold_slack_ns,0.009393
ucm_bank,period_ns,1
ucm_bank,power_mw,6.22713
ucm_bank,setup_slack_ns,0.045051
ucm_bank,synth_cells,902
ucm_bank,timed_endpoints,2017
ucm_bank,wire_length_um,16929.4
ucm_bank_2,bench_cycles_per_request,4
ucm_bank_2,cell_area_um2,244.142
ucm_bank_2,core_area_um2,2433.58
ucm_bank_2,die_area_um2,2486.76
ucm_bank_2,excepted_endpoints,0
ucm_bank_2,exceptions,2
ucm_bank_2,hold_slack_ns,0.010705
ucm_bank_2,period_ns,1
ucm_bank_2,power_mw,6.23349
ucm_bank_2,setup_slack_ns,0.025201
ucm_bank_2,synth_cells,902
ucm_bank_2,timed_endpoints,2017
ucm_bank_2,wire_length_um,17145.1
ucm_bank_eco2,bench_cycles_per_request,4
ucm_bank_eco2,cell_area_um2,244.084
ucm_bank_eco2,core_area_um2,2433.58
ucm_bank_eco2,die_area_um2,2486.76
ucm_bank_eco2,excepted_endpoints,0
ucm_bank_eco2,exceptions,2
ucm_bank_eco2,hold_slack_ns,0.010798
ucm_bank_eco2,period_ns,1
ucm_bank_eco2,power_mw,6.23354
ucm_bank_eco2,setup_slack_ns,0.0252
ucm_bank_eco2,synth_cells,902
ucm_bank_eco2,timed_endpoints,2017
ucm_bank_eco2,wire_length_um,17141.9
