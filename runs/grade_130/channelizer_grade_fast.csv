class,slack_ns,start,end
"SRAM read u_fft.u_frame_buffer.u_macro",2.034,u_fft.u_frame_buffer.u_macro/B_DOUT[19],u_fft.u_frame_buffer.b_rdata[19]$_DFFE_PP_/D
"SRAM input u_fft.u_frame_buffer.u_macro",0.117,u_fft.write_b_data[13]$_DFFE_PP_/Q,u_fft.u_frame_buffer.u_macro/B_DIN[13]
"SRAM read u_pfb.g_history[0].u_history.u_macro",1.971,u_pfb.g_history[0].u_history.u_macro/A_DOUT[7],u_pfb.g_history[0].u_history.rdata[7]$_DFFE_PP_/D
"SRAM input u_pfb.g_history[0].u_history.u_macro",0.138,u_pfb.history_wdata[5]$_DFF_P_/Q,u_pfb.g_history[0].u_history.u_macro/A_DIN[5]
"SRAM read u_pfb.g_history[1].u_history.u_macro",2.125,u_pfb.g_history[1].u_history.u_macro/A_DOUT[28],u_pfb.g_history[1].u_history.rdata[28]$_DFFE_PP_/D
"SRAM input u_pfb.g_history[1].u_history.u_macro",0.141,u_pfb.history_addr[11]$_DFF_P_/Q,u_pfb.g_history[1].u_history.u_macro/A_ADDR[2]
"SRAM read u_pfb.g_history[2].u_history.u_macro",2.094,u_pfb.g_history[2].u_history.u_macro/A_DOUT[23],u_pfb.g_history[2].u_history.rdata[23]$_DFFE_PP_/D
"SRAM input u_pfb.g_history[2].u_history.u_macro",0.152,u_pfb.history_addr[24]$_DFF_P_/Q,u_pfb.g_history[2].u_history.u_macro/A_ADDR[6]
"SRAM read u_pfb.u_coef_even.u_macro",1.985,u_pfb.u_coef_even.u_macro/A_DOUT[1],u_pfb.u_coef_even.rdata[1]$_DFFE_PP_/D
"SRAM input u_pfb.u_coef_even.u_macro",0.109,u_pfb.coef_wdata_q[1]$_DFF_P_/Q,u_pfb.u_coef_even.u_macro/A_DIN[1]
"SRAM read u_pfb.u_coef_odd.u_macro",2.065,u_pfb.u_coef_odd.u_macro/A_DOUT[15],u_pfb.u_coef_odd.rdata[15]$_DFFE_PP_/D
"SRAM input u_pfb.u_coef_odd.u_macro",0.108,u_pfb.coef_wdata_q[1]$_DFF_P_/Q,u_pfb.u_coef_odd.u_macro/A_DIN[1]
"FFT into the frame buffer",0.117,u_fft.write_b_data[13]$_DFFE_PP_/Q,u_fft.u_frame_buffer.u_macro/B_DIN[13]
"FFT flops",0.117,u_fft.write_b_data[13]$_DFFE_PP_/Q,u_fft.u_frame_buffer.u_macro/B_DIN[13]
"PFB",0.108,u_pfb.coef_wdata_q[1]$_DFF_P_/Q,u_pfb.u_coef_odd.u_macro/A_DIN[1]
"lanes into the partitions",0.345,g_partition[1].g_lane[0].u_slice.out_data[20]$_DFFE_PP_/Q,u_canceller_1/bin_data[20]
"lanes out of the partitions",0.252,u_canceller_2/ch_data[15],g_partition[2].g_channel[0].u_slice.out_data[15]$_DFFE_PP_/D
"merger",0.153,u_merger.dm_data[7]$_DFFE_PP_/Q,u_merger.dm_data[5]$_DFFE_PP_/SCD
"dealer",0.141,u_bin_dealer.read_position[1]$_DFFE_PP_/Q,u_bin_dealer.position[26]$_DFFE_PP0P_/SCD
"scan_in ports",0.204,scan_in[18],u_pfb.sample_2[3]$_DFF_P_/SCD
"dm_ready",0.155,dm_ready,u_merger.skid_valid$_DFFE_PP0P_/D
"other input ports",0.125,rg_wdata[29],u_reg_bridge.port_wdata[29]$_DFFE_PP_/D
"output ports",0.459,u_merger.dm_data[15]$_DFFE_PP_/Q,dm_data[15]
"all",0.108,u_pfb.coef_wdata_q[1]$_DFF_P_/Q,u_pfb.u_coef_odd.u_macro/A_DIN[1]
