class,slack_ns,start,end
"SRAM read u_fft.u_frame_buffer.u_macro",2.080,u_fft.u_frame_buffer.u_macro/B_DOUT[4],u_fft.u_frame_buffer.b_rdata[4]$_DFFE_PP_/D
"SRAM input u_fft.u_frame_buffer.u_macro",0.133,u_fft.write_a_data[7]$_DFFE_PP_/Q,u_fft.u_frame_buffer.u_macro/A_DIN[7]
"SRAM read u_pfb.g_history[0].u_history.u_macro",2.068,u_pfb.g_history[0].u_history.u_macro/A_DOUT[29],u_pfb.g_history[0].u_history.rdata[29]$_DFFE_PP_/D
"SRAM input u_pfb.g_history[0].u_history.u_macro",0.103,u_pfb.history_wdata[18]$_DFF_P_/Q,u_pfb.g_history[0].u_history.u_macro/A_DIN[18]
"SRAM read u_pfb.g_history[1].u_history.u_macro",2.190,u_pfb.g_history[1].u_history.u_macro/A_DOUT[4],u_pfb.g_history[1].u_history.rdata[4]$_DFFE_PP_/D
"SRAM input u_pfb.g_history[1].u_history.u_macro",0.136,u_pfb.history_en[1]$_DFF_PP0_/Q,u_pfb.g_history[1].u_history.u_macro/A_REN
"SRAM read u_pfb.g_history[2].u_history.u_macro",2.119,u_pfb.g_history[2].u_history.u_macro/A_DOUT[7],u_pfb.g_history[2].u_history.rdata[7]$_DFFE_PP_/D
"SRAM input u_pfb.g_history[2].u_history.u_macro",0.139,u_pfb.history_wdata[24]$_DFF_P_/Q,u_pfb.g_history[2].u_history.u_macro/A_DIN[24]
"SRAM read u_pfb.u_coef_even.u_macro",2.149,u_pfb.u_coef_even.u_macro/A_DOUT[2],u_pfb.u_coef_even.rdata[2]$_DFFE_PP_/D
"SRAM input u_pfb.u_coef_even.u_macro",0.115,u_pfb.coef_we$_DFF_P_/Q,u_pfb.u_coef_even.u_macro/A_WEN
"SRAM read u_pfb.u_coef_odd.u_macro",2.156,u_pfb.u_coef_odd.u_macro/A_DOUT[5],u_pfb.u_coef_odd.rdata[5]$_DFFE_PP_/D
"SRAM input u_pfb.u_coef_odd.u_macro",0.120,u_pfb.coef_we$_DFF_P_/Q,u_pfb.u_coef_odd.u_macro/A_REN
"FFT into the frame buffer",0.133,u_fft.write_a_data[7]$_DFFE_PP_/Q,u_fft.u_frame_buffer.u_macro/A_DIN[7]
"FFT flops",0.128,u_fft.u_multiply_0.high_q[19]$_DFF_P_/Q,u_fft.u_multiply_0.product[27]$_DFF_P_/D
"PFB",0.103,u_pfb.history_wdata[18]$_DFF_P_/Q,u_pfb.g_history[0].u_history.u_macro/A_DIN[18]
"lanes into the partitions",0.347,g_partition[2].g_register[0].u_request_slice.out_data[1]$_DFFE_PP_/Q,u_canceller_2/cr_wdata[1]
"lanes out of the partitions",0.227,u_canceller_3/bin_ready,g_partition[3].g_lane[1].u_slice.out_valid$_DFF_PP0_/D
"merger",0.161,u_merger.skid_data[5]$_DFFE_PP_/Q,u_merger.skid_data[7]$_DFFE_PP_/SCD
"dealer",0.123,g_partition[2].g_register[0].u_request_slice.out_data[44]$_DFFE_PP_/Q,u_bin_dealer.lane_data[93]$_DFFE_PP_/SCD
"scan_in ports",0.118,scan_in[18],u_pfb.sample_1[15]$_DFF_P_/SCD
"dm_ready",0.257,dm_ready,u_merger.skid_valid$_DFFE_PP0P_/D
"other input ports",0.165,rg_wdata[6],u_reg_bridge.port_wdata[6]$_DFFE_PP_/D
"output ports",0.439,u_merger.dm_data[15]$_DFFE_PP_/Q,dm_data[15]
"all",0.103,u_pfb.history_wdata[18]$_DFF_P_/Q,u_pfb.g_history[0].u_history.u_macro/A_DIN[18]
