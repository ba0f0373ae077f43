name,figure,value
grebe_bf,bench_cycles,5859
grebe_bf,bench_line_rate_msps,40.82
grebe_bf,cell_area_um2,4469
grebe_bf,core_area_um2,152251
grebe_bf,die_area_um2,153988
grebe_bf,excepted_endpoints,0
grebe_bf,exceptions,2
grebe_bf,hold_slack_ns,0.011172
grebe_bf,period_ns,1
grebe_bf,power_mw,167.089
grebe_bf,setup_slack_ns,0.110688
grebe_bf,synth_cells,14408
grebe_bf,timed_endpoints,44430
grebe_bf,wire_length_um,1.20312e+06
grebe_tile,bench_cycles,5859
grebe_tile,bench_line_rate_msps,40.82
grebe_tile,cell_area_um2,3716.59
grebe_tile,core_area_um2,6016.76
grebe_tile,die_area_um2,6407.74
grebe_tile,excepted_endpoints,0
grebe_tile,exceptions,2
grebe_tile,hold_slack_ns,0.007913
grebe_tile,period_ns,1
grebe_tile,power_mw,6.85397
grebe_tile,setup_slack_ns,0.053512
grebe_tile,synth_cells,20762
grebe_tile,timed_endpoints,18172
grebe_tile,wire_length_um,147184
