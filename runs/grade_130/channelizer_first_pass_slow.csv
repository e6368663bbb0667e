class,slack_ns,start,end
"SRAM read u_fft.u_frame_buffer.u_macro",0.017,u_fft.u_frame_buffer.u_macro/A_DOUT[27],u_fft.u_frame_buffer.a_rdata[27]$_DFFE_PP_/D
"SRAM input u_fft.u_frame_buffer.u_macro",2.332,u_fft.busy$_DFFE_PP0P_/Q,u_fft.u_frame_buffer.u_macro/B_DIN[31]
"SRAM read u_pfb.g_history[0].u_history.u_macro",0.320,u_pfb.g_history[0].u_history.u_macro/A_DOUT[31],u_pfb.g_history[0].u_history.rdata[31]$_DFFE_PP_/D
"SRAM input u_pfb.g_history[0].u_history.u_macro",5.662,u_pfb.history_en[0]$_DFF_PP0_/Q,u_pfb.g_history[0].u_history.u_macro/A_WEN
"SRAM read u_pfb.g_history[1].u_history.u_macro",0.101,u_pfb.g_history[1].u_history.u_macro/A_DOUT[14],u_pfb.g_history[1].u_history.rdata[14]$_DFFE_PP_/D
"SRAM input u_pfb.g_history[1].u_history.u_macro",5.566,u_pfb.history_wdata[29]$_DFF_P_/Q,u_pfb.g_history[1].u_history.u_macro/A_DIN[29]
"SRAM read u_pfb.g_history[2].u_history.u_macro",0.334,u_pfb.g_history[2].u_history.u_macro/A_DOUT[28],u_pfb.g_history[2].u_history.rdata[28]$_DFFE_PP_/D
"SRAM input u_pfb.g_history[2].u_history.u_macro",4.519,u_pfb.history_en[2]$_DFF_PP0_/Q,u_pfb.g_history[2].u_history.u_macro/A_MEN
"SRAM read u_pfb.u_coef_even.u_macro",0.408,u_pfb.u_coef_even.u_macro/A_DOUT[5],u_pfb.u_coef_even.rdata[5]$_DFFE_PP_/D
"SRAM input u_pfb.u_coef_even.u_macro",4.999,u_pfb.coef_wdata_q[11]$_DFF_P_/Q,u_pfb.u_coef_even.u_macro/A_DIN[11]
"SRAM read u_pfb.u_coef_odd.u_macro",0.491,u_pfb.u_coef_odd.u_macro/A_DOUT[4],u_pfb.u_coef_odd.rdata[4]$_DFFE_PP_/D
"SRAM input u_pfb.u_coef_odd.u_macro",5.221,u_pfb.coef_wdata_q[11]$_DFF_P_/Q,u_pfb.u_coef_odd.u_macro/A_DIN[11]
"FFT into the frame buffer",2.332,u_fft.busy$_DFFE_PP0P_/Q,u_fft.u_frame_buffer.u_macro/B_DIN[31]
"FFT flops",0.017,u_fft.u_frame_buffer.u_macro/A_DOUT[27],u_fft.u_frame_buffer.a_rdata[27]$_DFFE_PP_/D
"PFB",0.101,u_pfb.g_history[1].u_history.u_macro/A_DOUT[14],u_pfb.g_history[1].u_history.rdata[14]$_DFFE_PP_/D
"lanes into the partitions",-0.049,scan_in[11],u_canceller_2/scan_in[3]
"lanes out of the partitions",0.389,u_canceller_2/scan_out[3],scan_out[11]
"merger",0.054,dm_ready,u_merger.skid_data[5]$_DFFE_PP_/D
"dealer",0.809,g_partition[1].g_lane[0].u_slice.out_valid$_DFF_PP0_/Q,u_bin_dealer.address[0]$_DFFE_PP_/D
"scan_in ports",-0.049,scan_in[11],u_canceller_2/scan_in[3]
"dm_ready",0.054,dm_ready,u_merger.skid_data[5]$_DFFE_PP_/D
"other input ports",0.505,core_rst_n,g_partition_reset[0].u_reset_sync.synced$_DFF_PN0_/RESET_B
"output ports",0.346,g_partition[1].g_channel[2].u_slice.out_data[2]$_DFFE_PP_/Q,scan_out[22]
"all",-0.079,u_reg_bridge.reg_addr[5]$_DFFE_PP_/Q,u_reg_file.rdata[11]$_DFFE_PP_/D
