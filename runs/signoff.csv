name,figure,value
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
