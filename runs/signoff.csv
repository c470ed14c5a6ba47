name,figure,value
monal_dfe,bench_dsp_cycles_per_output,13.981
monal_dfe,cell_area_um2,7616.1
monal_dfe,core_area_um2,16507.5
monal_dfe,die_area_um2,17070.7
monal_dfe,excepted_endpoints,24510
monal_dfe,exceptions,31
monal_dfe,hold_slack_ns,0.011882
monal_dfe,max_delays_ns,30.7184
monal_dfe,period_ns,0.88888
monal_dfe,power_mw,61.6303
monal_dfe,setup_slack_ns,0.018223
monal_dfe,synth_cells,50321
monal_dfe,timed_endpoints,45767
monal_dfe,wire_length_um,205236
