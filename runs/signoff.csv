name,figure,value
canceller,bench_channel_interval_cycles,51
canceller,cell_area_um2,257022
canceller,core_area_um2,1.06843e+06
canceller,die_area_um2,1.09781e+06
canceller,excepted_endpoints,0
canceller,exceptions,5
canceller,hold_slack_ns,0.099001
canceller,period_ns,8.695
canceller,power_mw,8.11786
canceller,setup_slack_ns,1.07217
canceller,synth_cells,14652
canceller,timed_endpoints,7139
canceller,wire_length_um,884053
canceller_130,bench_channel_interval_cycles,51
canceller_130,cell_area_um2,255595
canceller_130,core_area_um2,1.06843e+06
canceller_130,die_area_um2,1.09781e+06
canceller_130,excepted_endpoints,0
canceller_130,exceptions,5
canceller_130,hold_slack_ns,0.101802
canceller_130,period_ns,7.692
canceller_130,power_mw,8.84692
canceller_130,setup_slack_ns,0.36724
canceller_130,synth_cells,14719
canceller_130,timed_endpoints,7139
canceller_130,wire_length_um,884174
canceller_1_1,bench_channel_interval_cycles,51
canceller_1_1,cell_area_um2,257022
canceller_1_1,core_area_um2,1.06843e+06
canceller_1_1,die_area_um2,1.09781e+06
canceller_1_1,excepted_endpoints,0
canceller_1_1,exceptions,5
canceller_1_1,hold_slack_ns,0.100111
canceller_1_1,period_ns,8.695
canceller_1_1,power_mw,8.11862
canceller_1_1,setup_slack_ns,1.0738
canceller_1_1,synth_cells,14652
canceller_1_1,timed_endpoints,7149
canceller_1_1,wire_length_um,886467
canceller_1_3,bench_channel_interval_cycles,51
canceller_1_3,cell_area_um2,253611
canceller_1_3,core_area_um2,1.06843e+06
canceller_1_3,die_area_um2,1.09781e+06
canceller_1_3,excepted_endpoints,0
canceller_1_3,exceptions,5
canceller_1_3,hold_slack_ns,0.108284
canceller_1_3,period_ns,7.692
canceller_1_3,power_mw,7.08415
canceller_1_3,setup_slack_ns,0.255984
canceller_1_3,synth_cells,14719
canceller_1_3,timed_endpoints,7139
canceller_1_3,wire_length_um,873602
channelizer,bench_channel_interval_cycles,51
channelizer,cell_area_um2,473105
channelizer,core_area_um2,7.00607e+06
channelizer,die_area_um2,7.10997e+06
channelizer,excepted_endpoints,273
channelizer,exceptions,14
channelizer,hold_slack_ns,0.100282
channelizer,max_delays_ns,8.695
channelizer,period_ns,8.695
channelizer,power_mw,57.2737
channelizer,setup_slack_ns,0.630584
channelizer,synth_cells,20469
channelizer,timed_endpoints,16604
channelizer,wire_length_um,2.57736e+06
channelizer_130,bench_channel_interval_cycles,51
channelizer_130,cell_area_um2,473007
channelizer_130,core_area_um2,7.00607e+06
channelizer_130,die_area_um2,7.10997e+06
channelizer_130,excepted_endpoints,273
channelizer_130,exceptions,14
channelizer_130,hold_slack_ns,0.129546
channelizer_130,max_delays_ns,7.692
channelizer_130,period_ns,7.692
channelizer_130,power_mw,63.7226
channelizer_130,setup_slack_ns,0.213181
channelizer_130,synth_cells,20731
channelizer_130,timed_endpoints,16604
channelizer_130,wire_length_um,2.63742e+06
channelizer_1_1,bench_channel_interval_cycles,51
channelizer_1_1,cell_area_um2,473105
channelizer_1_1,core_area_um2,7.00607e+06
channelizer_1_1,die_area_um2,7.10997e+06
channelizer_1_1,excepted_endpoints,273
channelizer_1_1,exceptions,14
channelizer_1_1,hold_slack_ns,0.100282
channelizer_1_1,max_delays_ns,8.695
channelizer_1_1,period_ns,8.695
channelizer_1_1,power_mw,57.277
channelizer_1_1,setup_slack_ns,0.630606
channelizer_1_1,synth_cells,20569
channelizer_1_1,timed_endpoints,16604
channelizer_1_1,wire_length_um,2.57779e+06
channelizer_1_3,bench_channel_interval_cycles,51
channelizer_1_3,cell_area_um2,478439
channelizer_1_3,core_area_um2,7.00607e+06
channelizer_1_3,die_area_um2,7.10997e+06
channelizer_1_3,excepted_endpoints,273
channelizer_1_3,exceptions,14
channelizer_1_3,hold_slack_ns,0.105869
channelizer_1_3,max_delays_ns,7.692
channelizer_1_3,period_ns,7.692
channelizer_1_3,power_mw,56.0787
channelizer_1_3,setup_slack_ns,0.165962
channelizer_1_3,synth_cells,20595
channelizer_1_3,timed_endpoints,16604
channelizer_1_3,wire_length_um,2.60462e+06
