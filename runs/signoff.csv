name,figure,value
nance_dfe,bench_rls_decision_differences,243
nance_dfe,cell_area_um2,1.4922e+06
nance_dfe,core_area_um2,3.16873e+06
nance_dfe,die_area_um2,3.2516e+06
nance_dfe,excepted_endpoints,3056
nance_dfe,exceptions,20
nance_dfe,hold_slack_ns,0.030872
nance_dfe,max_delays_ns,32.5
nance_dfe,period_ns,7.5
nance_dfe,setup_slack_ns,-0.630482
nance_dfe,synth_cells,164638
nance_dfe,timed_endpoints,38602
nance_dfe,wire_length_um,5.18927e+06
