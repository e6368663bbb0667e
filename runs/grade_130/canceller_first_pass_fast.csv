class,slack_ns,start,end
"SRAM read u_lms.u_references.u_macro",2.192,u_lms.u_references.u_macro/A_DOUT[0],u_lms.u_references.rdata[0]$_DFFE_PP_/D
"SRAM input u_lms.u_references.u_macro",0.181,u_sequencer.parity$_DFFE_PP0P_/Q,u_lms.u_references.u_macro/A_DIN[31]
"SRAM read u_lms.u_weights.u_macro",2.166,u_lms.u_weights.u_macro/A_DOUT[33],u_lms.u_weights.rdata[33]$_DFFE_PP_/D
"SRAM input u_lms.u_weights.u_macro",0.167,u_sequencer.channel[3]$_DFFE_PP0P_/Q,u_lms.u_weights.u_macro/A_ADDR[6]
"SRAM read u_notch.u_state.u_macro",1.749,u_notch.u_state.u_macro/A_DOUT[43],u_notch.u_state.rdata[43]$_DFFE_PP_/D
"SRAM input u_notch.u_state.u_macro",0.151,u_sequencer.clear_count[9]$_DFF_PP0_/Q,u_notch.u_state.u_macro/A_WEN
"MAC lanes",0.080,u_sequencer.lane_control[58]$_DFF_PP0_/Q,u_mac.g_lane[1].u_lane.accumulator[37]$_DFFE_PP_/SCD
"notch",0.073,u_sequencer.parity$_DFFE_PP0P_/Q,u_notch.d_re[16]$_DFFE_PP_/SCD
"LMS",0.090,u_sequencer.lane_control[60]$_DFF_PP0_/Q,u_lms.es_im[2]$_DFFE_PP_/SCD
"sequencer",0.111,u_bin_in.ready_seen$_DFF_PP0_/Q,u_sequencer.position[4]$_DFFE_PP0P_/SCD
"input ports",0.089,scan_in[1],u_notch.p_im[2]$_DFFE_PP_/SCD
"output ports",0.151,u_ch_out.ch_index[1]$_DFFE_PP_/Q,ch_index[1]
"all",0.073,u_sequencer.parity$_DFFE_PP0P_/Q,u_notch.d_re[16]$_DFFE_PP_/SCD
