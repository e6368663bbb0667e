class,slack_ns,start,end
"SRAM read u_fft.u_frame_buffer.u_macro",2.214,u_fft.u_frame_buffer.u_macro/B_DOUT[27],u_fft.u_frame_buffer.b_rdata[27]$_DFFE_PP_/D
"SRAM input u_fft.u_frame_buffer.u_macro",0.128,u_bin_dealer.address[6]$_DFFE_PP_/Q,u_fft.u_frame_buffer.u_macro/A_ADDR[6]
"SRAM read u_pfb.g_history[0].u_history.u_macro",2.209,u_pfb.g_history[0].u_history.u_macro/A_DOUT[21],u_pfb.g_history[0].u_history.rdata[21]$_DFFE_PP_/D
"SRAM input u_pfb.g_history[0].u_history.u_macro",0.113,u_pfb.history_wdata[30]$_DFF_P_/Q,u_pfb.g_history[0].u_history.u_macro/A_DIN[30]
"SRAM read u_pfb.g_history[1].u_history.u_macro",2.100,u_pfb.g_history[1].u_history.u_macro/A_DOUT[22],u_pfb.g_history[1].u_history.rdata[22]$_DFFE_PP_/D
"SRAM input u_pfb.g_history[1].u_history.u_macro",0.114,u_pfb.history_addr[16]$_DFF_P_/Q,u_pfb.g_history[1].u_history.u_macro/A_ADDR[7]
"SRAM read u_pfb.g_history[2].u_history.u_macro",2.204,u_pfb.g_history[2].u_history.u_macro/A_DOUT[20],u_pfb.g_history[2].u_history.rdata[20]$_DFFE_PP_/D
"SRAM input u_pfb.g_history[2].u_history.u_macro",0.133,u_pfb.history_wdata[28]$_DFF_P_/Q,u_pfb.g_history[2].u_history.u_macro/A_DIN[28]
"SRAM read u_pfb.u_coef_even.u_macro",2.166,u_pfb.u_coef_even.u_macro/A_DOUT[8],u_pfb.u_coef_even.rdata[8]$_DFFE_PP_/D
"SRAM input u_pfb.u_coef_even.u_macro",0.133,u_pfb.even_en$_DFF_P_/Q,u_pfb.u_coef_even.u_macro/A_MEN
"SRAM read u_pfb.u_coef_odd.u_macro",2.161,u_pfb.u_coef_odd.u_macro/A_DOUT[5],u_pfb.u_coef_odd.rdata[5]$_DFFE_PP_/D
"SRAM input u_pfb.u_coef_odd.u_macro",0.139,u_pfb.coef_wdata_q[13]$_DFF_P_/Q,u_pfb.u_coef_odd.u_macro/A_DIN[13]
"FFT into the frame buffer",0.138,u_fft.write_a_data[9]$_DFFE_PP_/Q,u_fft.u_frame_buffer.u_macro/A_DIN[9]
"FFT flops",0.128,u_fft.u_multiply_0.high_q[8]$_DFF_P_/Q,u_fft.u_multiply_0.low_q[8]$_DFF_P_/SCD
"PFB",0.113,u_pfb.history_wdata[30]$_DFF_P_/Q,u_pfb.g_history[0].u_history.u_macro/A_DIN[30]
"lanes into the partitions",0.379,g_partition[2].g_register[0].u_request_slice.out_data[7]$_DFFE_PP_/Q,u_canceller_2/cr_wdata[7]
"lanes out of the partitions",0.207,u_canceller_2/ch_index[2],g_partition[2].g_channel[0].u_slice.out_data[34]$_DFFE_PP_/D
"merger",0.143,g_partition[2].g_channel[1].u_slice.out_data[22]$_DFFE_PP_/Q,u_merger.skid_data[22]$_DFFE_PP_/D
"dealer",0.128,u_pfb.coef_rdata[3]$_DFFE_PP_/Q,u_bin_dealer.lane_data[15]$_DFFE_PP_/SCD
"scan_in ports",0.142,scan_in[16],u_pfb.sample_1[25]$_DFF_P_/SCD
"dm_ready",0.215,dm_ready,u_merger.dm_valid$_DFFE_PP0P_/D
"other input ports",0.109,dc_i[2],u_dc_fifo.words[13][18]$_DFFE_PP_/D
"output ports",0.430,u_dc_fifo.smp_data[14]$_DFFE_PP_/Q,scan_out[17]
"all",0.109,dc_i[2],u_dc_fifo.words[13][18]$_DFFE_PP_/D
