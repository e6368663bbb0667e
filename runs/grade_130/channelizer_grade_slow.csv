class,slack_ns,start,end
"SRAM read u_fft.u_frame_buffer.u_macro",0.148,u_fft.u_frame_buffer.u_macro/A_DOUT[28],u_fft.u_frame_buffer.a_rdata[28]$_DFFE_PP_/D
"SRAM input u_fft.u_frame_buffer.u_macro",3.373,u_fft.slot[1]$_DFF_PP0_/Q,u_fft.u_frame_buffer.u_macro/B_MEN
"SRAM read u_pfb.g_history[0].u_history.u_macro",0.326,u_pfb.g_history[0].u_history.u_macro/A_DOUT[1],u_pfb.g_history[0].u_history.rdata[1]$_DFFE_PP_/D
"SRAM input u_pfb.g_history[0].u_history.u_macro",5.068,u_pfb.history_wdata[9]$_DFF_P_/Q,u_pfb.g_history[0].u_history.u_macro/A_DIN[9]
"SRAM read u_pfb.g_history[1].u_history.u_macro",0.505,u_pfb.g_history[1].u_history.u_macro/A_DOUT[19],u_pfb.g_history[1].u_history.rdata[19]$_DFFE_PP_/D
"SRAM input u_pfb.g_history[1].u_history.u_macro",5.144,u_pfb.history_wdata[6]$_DFF_P_/Q,u_pfb.g_history[1].u_history.u_macro/A_DIN[6]
"SRAM read u_pfb.g_history[2].u_history.u_macro",0.459,u_pfb.g_history[2].u_history.u_macro/A_DOUT[17],u_pfb.g_history[2].u_history.rdata[17]$_DFFE_PP_/D
"SRAM input u_pfb.g_history[2].u_history.u_macro",5.076,u_pfb.history_wdata[6]$_DFF_P_/Q,u_pfb.g_history[2].u_history.u_macro/A_DIN[6]
"SRAM read u_pfb.u_coef_even.u_macro",0.279,u_pfb.u_coef_even.u_macro/A_DOUT[4],u_pfb.u_coef_even.rdata[4]$_DFFE_PP_/D
"SRAM input u_pfb.u_coef_even.u_macro",5.797,u_pfb.coef_we$_DFF_P_/Q,u_pfb.u_coef_even.u_macro/A_WEN
"SRAM read u_pfb.u_coef_odd.u_macro",0.593,u_pfb.u_coef_odd.u_macro/A_DOUT[12],u_pfb.u_coef_odd.rdata[12]$_DFFE_PP_/D
"SRAM input u_pfb.u_coef_odd.u_macro",5.770,u_pfb.odd_en$_DFF_P_/Q,u_pfb.u_coef_odd.u_macro/A_WEN
"FFT into the frame buffer",3.373,u_fft.slot[1]$_DFF_PP0_/Q,u_fft.u_frame_buffer.u_macro/B_MEN
"FFT flops",0.148,u_fft.u_frame_buffer.u_macro/A_DOUT[28],u_fft.u_frame_buffer.a_rdata[28]$_DFFE_PP_/D
"PFB",0.258,u_pfb.pair[1]$_DFFE_PP0P_/Q,u_pfb.run_slot[6]$_DFFE_PP0P_/D
"lanes into the partitions",0.412,scan_in[5],u_canceller_1/scan_in[1]
"lanes out of the partitions",0.433,u_canceller_0/ch_data[8],g_partition[0].g_channel[0].u_slice.out_data[8]$_DFFE_PP_/D
"merger",0.481,dm_ready,u_merger.skid_data[14]$_DFFE_PP_/D
"dealer",0.941,u_bin_dealer.read_lane[0]$_DFFE_PP_/Q,u_bin_dealer.lane_data[0]$_DFFE_PP_/D
"scan_in ports",0.412,scan_in[5],u_canceller_1/scan_in[1]
"dm_ready",0.481,dm_ready,u_merger.skid_data[14]$_DFFE_PP_/D
"other input ports",1.286,core_rst_n,g_partition_reset[0].u_reset_sync.stage$_DFF_PN0_/RESET_B
"output ports",0.542,u_canceller_2/scan_out[3],scan_out[11]
"all",0.148,u_fft.u_frame_buffer.u_macro/A_DOUT[28],u_fft.u_frame_buffer.a_rdata[28]$_DFFE_PP_/D
