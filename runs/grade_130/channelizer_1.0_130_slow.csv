class,slack_ns,start,end
"SRAM read u_fft.u_frame_buffer.u_macro",-0.197,u_fft.u_frame_buffer.u_macro/B_DOUT[9],u_fft.u_frame_buffer.b_rdata[9]$_DFFE_PP_/D
"SRAM input u_fft.u_frame_buffer.u_macro",2.598,u_fft.busy$_DFFE_PP0P_/Q,u_fft.u_frame_buffer.u_macro/B_DIN[2]
"SRAM read u_pfb.g_history[0].u_history.u_macro",0.004,u_pfb.g_history[0].u_history.u_macro/A_DOUT[13],u_pfb.g_history[0].u_history.rdata[13]$_DFFE_PP_/D
"SRAM input u_pfb.g_history[0].u_history.u_macro",5.775,u_pfb.history_en[0]$_DFF_PP0_/Q,u_pfb.g_history[0].u_history.u_macro/A_WEN
"SRAM read u_pfb.g_history[1].u_history.u_macro",0.091,u_pfb.g_history[1].u_history.u_macro/A_DOUT[28],u_pfb.g_history[1].u_history.rdata[28]$_DFFE_PP_/D
"SRAM input u_pfb.g_history[1].u_history.u_macro",4.984,u_pfb.history_wdata[8]$_DFF_P_/Q,u_pfb.g_history[1].u_history.u_macro/A_DIN[8]
"SRAM read u_pfb.g_history[2].u_history.u_macro",0.124,u_pfb.g_history[2].u_history.u_macro/A_DOUT[31],u_pfb.g_history[2].u_history.rdata[31]$_DFFE_PP_/D
"SRAM input u_pfb.g_history[2].u_history.u_macro",4.756,u_pfb.history_wdata[21]$_DFF_P_/Q,u_pfb.g_history[2].u_history.u_macro/A_DIN[21]
"SRAM read u_pfb.u_coef_even.u_macro",0.433,u_pfb.u_coef_even.u_macro/A_DOUT[6],u_pfb.u_coef_even.rdata[6]$_DFFE_PP_/D
"SRAM input u_pfb.u_coef_even.u_macro",5.508,u_pfb.even_en$_DFF_P_/Q,u_pfb.u_coef_even.u_macro/A_WEN
"SRAM read u_pfb.u_coef_odd.u_macro",0.450,u_pfb.u_coef_odd.u_macro/A_DOUT[6],u_pfb.u_coef_odd.rdata[6]$_DFFE_PP_/D
"SRAM input u_pfb.u_coef_odd.u_macro",5.806,u_pfb.odd_en$_DFF_P_/Q,u_pfb.u_coef_odd.u_macro/A_WEN
"FFT into the frame buffer",2.598,u_fft.busy$_DFFE_PP0P_/Q,u_fft.u_frame_buffer.u_macro/B_DIN[2]
"FFT flops",-0.197,u_fft.u_frame_buffer.u_macro/B_DOUT[9],u_fft.u_frame_buffer.b_rdata[9]$_DFFE_PP_/D
"PFB",-0.246,u_pfb.pair[0]$_DFFE_PP0P_/Q,u_pfb.skips[14]$_DFFE_PP0P_/D
"lanes into the partitions",0.040,scan_in[14],u_canceller_3/scan_in[2]
"lanes out of the partitions",0.690,u_canceller_0/ch_data[15],g_partition[0].g_channel[0].u_slice.out_data[15]$_DFFE_PP_/D
"merger",-0.219,dm_ready,u_merger.skid_data[23]$_DFFE_PP_/D
"dealer",0.393,g_partition[0].g_lane[0].u_slice.out_valid$_DFF_PP0_/Q,u_bin_dealer.position[13]$_DFFE_PP0P_/D
"scan_in ports",0.035,scan_in[23],g_partition[3].g_channel[0].u_slice.out_data[32]$_DFFE_PP_/SCD
"dm_ready",-0.219,dm_ready,u_merger.skid_data[23]$_DFFE_PP_/D
"other input ports",1.339,core_rst_n,g_partition_reset[0].u_reset_sync.stage$_DFF_PN0_/RESET_B
"output ports",0.516,u_merger.dm_tag[3]$_DFFE_PP_/Q,scan_out[23]
"all",-0.246,u_pfb.pair[0]$_DFFE_PP0P_/Q,u_pfb.skips[14]$_DFFE_PP0P_/D
