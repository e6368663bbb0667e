name,figure,value
canceller,bench_channel_interval_cycles,51
canceller,cell_area_um2,258410
canceller,core_area_um2,1.07182e+06
canceller,die_area_um2,1.1011e+06
canceller,excepted_endpoints,0
canceller,exceptions,5
canceller,hold_slack_ns,0.031384
canceller,period_ns,8.695
canceller,power_mw,8.29794
canceller,setup_slack_ns,0.792472
canceller,synth_cells,14652
canceller,timed_endpoints,7139
canceller,wire_length_um,870817
