class,slack_ns,start,end
"SRAM read u_lms.u_references.u_macro",2.129,u_lms.u_references.u_macro/A_DOUT[0],u_lms.u_references.rdata[0]$_DFFE_PP_/D
"SRAM input u_lms.u_references.u_macro",0.086,u_sequencer.frames[1]$_DFFE_PP0P_/Q,u_lms.u_references.u_macro/A_ADDR[1]
"SRAM read u_lms.u_weights.u_macro",2.061,u_lms.u_weights.u_macro/A_DOUT[18],u_lms.u_weights.rdata[18]$_DFFE_PP_/D
"SRAM input u_lms.u_weights.u_macro",0.081,u_lms.new_im[1]$_DFFE_PP_/Q,u_lms.u_weights.u_macro/A_DIN[1]
"SRAM read u_notch.u_state.u_macro",1.763,u_notch.u_state.u_macro/A_DOUT[38],u_notch.u_state.rdata[38]$_DFFE_PP_/D
"SRAM input u_notch.u_state.u_macro",0.096,u_sequencer.channel[4]$_DFFE_PP0P_/Q,u_notch.u_state.u_macro/A_ADDR[6]
"MAC lanes",0.098,u_sequencer.lane_control[27]$_DFF_PP0_/Q,u_mac.g_lane[0].u_lane.partial_low[1]$_DFF_P_/SCD
"notch",0.096,u_sequencer.channel[4]$_DFFE_PP0P_/Q,u_notch.u_state.u_macro/A_ADDR[6]
"LMS",0.081,u_lms.new_im[1]$_DFFE_PP_/Q,u_lms.u_weights.u_macro/A_DIN[1]
"sequencer",0.096,u_lms.g[14]$_DFFE_PP_/Q,u_sequencer.lane_control[57]$_DFF_PP0_/SCD
"input ports",0.118,scan_in[3],u_mac.g_lane[0].u_lane.accumulator[17]$_DFFE_PP_/SCD
"output ports",0.179,u_ch_out.ch_data[16]$_DFFE_PP_/Q,ch_data[16]
"all",0.081,u_lms.new_im[1]$_DFFE_PP_/Q,u_lms.u_weights.u_macro/A_DIN[1]
