name,figure,value
monal_dfe,bench_dsp_cycles_per_output,13.981
monal_dfe,cell_area_um2,7722.12
monal_dfe,core_area_um2,16507.5
monal_dfe,die_area_um2,17070.7
monal_dfe,excepted_endpoints,24489
monal_dfe,exceptions,31
monal_dfe,hold_slack_ns,0.010247
monal_dfe,max_delays_ns,30.7184
monal_dfe,period_ns,0.88888
monal_dfe,power_mw,61.7014
monal_dfe,setup_slack_ns,0.021101
monal_dfe,synth_cells,50488
monal_dfe,timed_endpoints,45797
monal_dfe,wire_length_um,207617
monal_dfe-bus_error,bench_dsp_cycles_per_output,13.981
monal_dfe-bus_error,cell_area_um2,7716.73
monal_dfe-bus_error,core_area_um2,16507.5
monal_dfe-bus_error,die_area_um2,17070.7
monal_dfe-bus_error,excepted_endpoints,24521
monal_dfe-bus_error,exceptions,31
monal_dfe-bus_error,hold_slack_ns,0.010956
monal_dfe-bus_error,max_delays_ns,30.7184
monal_dfe-bus_error,period_ns,0.88888
monal_dfe-bus_error,power_mw,61.7187
monal_dfe-bus_error,setup_slack_ns,0.016622
monal_dfe-bus_error,synth_cells,50487
monal_dfe-bus_error,timed_endpoints,45795
monal_dfe-bus_error,wire_length_um,207843
monal_dfe-iq_swap,bench_dsp_cycles_per_output,13.981
monal_dfe-iq_swap,cell_area_um2,7622.67
monal_dfe-iq_swap,core_area_um2,16507.5
monal_dfe-iq_swap,die_area_um2,17070.7
monal_dfe-iq_swap,excepted_endpoints,24521
monal_dfe-iq_swap,exceptions,31
monal_dfe-iq_swap,hold_slack_ns,0.011882
monal_dfe-iq_swap,max_delays_ns,30.7184
monal_dfe-iq_swap,period_ns,0.88888
monal_dfe-iq_swap,power_mw,61.6351
monal_dfe-iq_swap,setup_slack_ns,0.01822
monal_dfe-iq_swap,synth_cells,50453
monal_dfe-iq_swap,timed_endpoints,45788
monal_dfe-iq_swap,wire_length_um,205854
