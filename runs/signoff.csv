name,figure,value
tia_channel,bench_bist_cycles,20693
tia_channel,bench_edge_cycles,22
tia_channel,bench_intervals,6
tia_channel,cell_area_um2,853009
tia_channel,core_area_um2,1.97806e+06
tia_channel,die_area_um2,1.97806e+06
tia_channel,excepted_endpoints,0
tia_channel,exceptions,4
tia_channel,hold_slack_ns,0.020392
tia_channel,period_ns,8.4745
tia_channel,power_mw,54.7912
tia_channel,setup_slack_ns,0.190446
tia_channel,synth_cells,45919
tia_channel,timed_endpoints,86880
tia_channel,wire_length_um,3.01198e+06
tia_chip,bench_bist_cycles,20693
tia_chip,bench_edge_cycles,22
tia_chip,bench_intervals,6
tia_chip,cell_area_um2,486963
tia_chip,core_area_um2,5.70713e+06
tia_chip,die_area_um2,1.00819e+07
tia_chip,edge_cycle_margin,0
tia_chip,excepted_endpoints,5913
tia_chip,exceptions,28
tia_chip,hold_slack_ns,0.062523
tia_chip,max_delays_ns,238.898
tia_chip,period_ns,8.4745
tia_chip,power_mw,144.933
tia_chip,setup_slack_ns,0.116263
tia_chip,synth_cells,17780
tia_chip,timed_endpoints,33072
tia_chip,wire_length_um,2.07386e+06
