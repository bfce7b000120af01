name,figure,value
murter_rft,bench_pass_cycles,16907
murter_rft,bench_update_cycles,137341
murter_rft,cell_area_um2,604774
murter_rft,core_area_um2,5.19569e+06
murter_rft,die_area_um2,5.29185e+06
murter_rft,excepted_endpoints,1295
murter_rft,exceptions,16
murter_rft,hold_slack_ns,0.090869
murter_rft,max_delays_ns,51
murter_rft,period_ns,12
murter_rft,power_mw,118.842
murter_rft,setup_slack_ns,0.581122
murter_rft,synth_cells,27873
murter_rft,timed_endpoints,57986
murter_rft,wire_length_um,2.10297e+06
murter_rft-eco1,bench_pass_cycles,16907
murter_rft-eco1,bench_update_cycles,137341
murter_rft-eco1,cell_area_um2,564570
murter_rft-eco1,core_area_um2,5.19569e+06
murter_rft-eco1,die_area_um2,5.29185e+06
murter_rft-eco1,excepted_endpoints,1297
murter_rft-eco1,exceptions,16
murter_rft-eco1,hold_slack_ns,0.151297
murter_rft-eco1,max_delays_ns,51
murter_rft-eco1,period_ns,12
murter_rft-eco1,power_mw,118.738
murter_rft-eco1,setup_slack_ns,0.807642
murter_rft-eco1,synth_cells,28009
murter_rft-eco1,timed_endpoints,57910
murter_rft-eco1,wire_length_um,2.21712e+06
murter_rft-metal,bench_pass_cycles,16907
murter_rft-metal,bench_update_cycles,137341
murter_rft-metal,cell_area_um2,604774
murter_rft-metal,core_area_um2,5.19569e+06
murter_rft-metal,die_area_um2,5.29185e+06
murter_rft-metal,excepted_endpoints,1303
murter_rft-metal,exceptions,16
murter_rft-metal,hold_slack_ns,0.090869
murter_rft-metal,max_delays_ns,51
murter_rft-metal,period_ns,12
murter_rft-metal,power_mw,118.846
murter_rft-metal,setup_slack_ns,0.581122
murter_rft-metal,synth_cells,27794
murter_rft-metal,timed_endpoints,58020
murter_rft-metal,wire_length_um,2.10635e+06
murter_rft_fast,bench_pass_cycles,8499
murter_rft_fast,bench_update_cycles,70077
murter_rft_fast,cell_area_um2,783942
murter_rft_fast,core_area_um2,5.19569e+06
murter_rft_fast,die_area_um2,5.29185e+06
murter_rft_fast,excepted_endpoints,1381
murter_rft_fast,exceptions,16
murter_rft_fast,hold_slack_ns,0.135981
murter_rft_fast,max_delays_ns,51
murter_rft_fast,period_ns,12
murter_rft_fast,power_mw,125.017
murter_rft_fast,setup_slack_ns,0.468719
murter_rft_fast,synth_cells,36315
murter_rft_fast,timed_endpoints,71793
murter_rft_fast,wire_length_um,2.61032e+06
