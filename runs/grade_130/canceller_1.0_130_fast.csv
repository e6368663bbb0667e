class,slack_ns,start,end
"SRAM read u_lms.u_references.u_macro",2.194,u_lms.u_references.u_macro/A_DOUT[28],u_lms.u_references.rdata[28]$_DFFE_PP_/D
"SRAM input u_lms.u_references.u_macro",0.092,u_sequencer.parity$_DFFE_PP0P_/Q,u_lms.u_references.u_macro/A_DIN[2]
"SRAM read u_lms.u_weights.u_macro",2.149,u_lms.u_weights.u_macro/A_DOUT[48],u_lms.u_weights.rdata[48]$_DFFE_PP_/D
"SRAM input u_lms.u_weights.u_macro",0.181,u_lms.new_im[25]$_DFFE_PP_/Q,u_lms.u_weights.u_macro/A_DIN[25]
"SRAM read u_notch.u_state.u_macro",1.780,u_notch.u_state.u_macro/A_DOUT[41],u_notch.u_state.rdata[41]$_DFFE_PP_/D
"SRAM input u_notch.u_state.u_macro",0.154,u_notch.power_hi[10]$_DFFE_PP_/Q,u_notch.u_state.u_macro/A_DIN[10]
"MAC lanes",0.092,u_sequencer.mu_shift[2]$_DFFE_PP0P_/Q,u_mac.g_lane[0].u_lane.operand_a[8]$_DFF_P_/SCD
"notch",0.070,u_notch.u_state.rdata[33]$_DFFE_PP_/Q,u_notch.a_re[3]$_DFFE_PP_/SCD
"LMS",0.092,u_sequencer.parity$_DFFE_PP0P_/Q,u_lms.u_references.u_macro/A_DIN[2]
"sequencer",0.090,scan_in[3],u_sequencer.lane_control[76]$_DFF_PP0_/SCD
"input ports",0.090,scan_in[3],u_sequencer.lane_control[76]$_DFF_PP0_/SCD
"output ports",0.195,u_ch_out.ch_data[6]$_DFFE_PP_/Q,ch_data[6]
"all",0.070,u_notch.u_state.rdata[33]$_DFFE_PP_/Q,u_notch.a_re[3]$_DFFE_PP_/SCD
