class,slack_ns,start,end
"SRAM read u_lms.u_references.u_macro",0.487,u_lms.u_references.u_macro/A_DOUT[13],u_lms.u_references.rdata[13]$_DFFE_PP_/D
"SRAM input u_lms.u_references.u_macro",1.337,u_bin_in.window_hi[0]$_DFF_P_/Q,u_lms.u_references.u_macro/A_DIN[0]
"SRAM read u_lms.u_weights.u_macro",0.336,u_lms.u_weights.u_macro/A_DOUT[8],u_lms.u_weights.rdata[8]$_DFFE_PP_/D
"SRAM input u_lms.u_weights.u_macro",1.423,u_bin_in.ready_seen$_DFF_PP0_/Q,u_lms.u_weights.u_macro/A_WEN
"SRAM read u_notch.u_state.u_macro",1.232,u_notch.u_state.u_macro/A_DOUT[2],u_notch.u_state.rdata[2]$_DFFE_PP_/D
"SRAM input u_notch.u_state.u_macro",1.561,u_sequencer.clear_count[9]$_DFF_PP0_/Q,u_notch.u_state.u_macro/A_DIN[22]
"MAC lanes",0.303,u_mac.g_lane[1].u_lane.operand_b[1]$_DFF_P_/Q,u_mac.g_lane[1].u_lane.partial_low[26]$_DFF_P_/D
"notch",0.407,u_mac.g_lane[2].u_lane.accumulator[35]$_DFFE_PP_/Q,u_notch.power_lo[15]$_DFFE_PP_/D
"LMS",0.336,u_lms.u_weights.u_macro/A_DOUT[8],u_lms.u_weights.rdata[8]$_DFFE_PP_/D
"sequencer",0.688,u_sequencer.channel_active$_DFF_PP0_/Q,u_sequencer.lane_control[29]$_DFF_PP0_/D
"input ports",0.798,scan_in[1],u_bin_in.window_lo[18]$_DFF_P_/SCD
"output ports",0.946,u_lms.u_weights.rdata[28]$_DFFE_PP_/Q,scan_out[1]
"all",0.303,u_mac.g_lane[1].u_lane.operand_b[1]$_DFF_P_/Q,u_mac.g_lane[1].u_lane.partial_low[26]$_DFF_P_/D
