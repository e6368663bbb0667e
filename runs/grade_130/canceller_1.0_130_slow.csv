class,slack_ns,start,end
"SRAM read u_lms.u_references.u_macro",0.320,u_lms.u_references.u_macro/A_DOUT[11],u_lms.u_references.rdata[11]$_DFFE_PP_/D
"SRAM input u_lms.u_references.u_macro",1.264,u_bin_in.window_hi[2]$_DFF_P_/Q,u_lms.u_references.u_macro/A_DIN[3]
"SRAM read u_lms.u_weights.u_macro",0.064,u_lms.u_weights.u_macro/A_DOUT[1],u_lms.u_weights.rdata[1]$_DFFE_PP_/D
"SRAM input u_lms.u_weights.u_macro",1.474,u_bin_in.ready_seen$_DFF_PP0_/Q,u_lms.u_weights.u_macro/A_DIN[3]
"SRAM read u_notch.u_state.u_macro",1.173,u_notch.u_state.u_macro/A_DOUT[0],u_notch.u_state.rdata[0]$_DFFE_PP_/D
"SRAM input u_notch.u_state.u_macro",0.811,u_sequencer.channel_active$_DFF_PP0_/Q,u_notch.u_state.u_macro/A_DIN[0]
"MAC lanes",0.052,u_mac.g_lane[2].u_lane.accumulator[0]$_DFFE_PP_/Q,u_mac.g_lane[2].u_lane.accumulator[39]$_DFFE_PP_/D
"notch",0.072,u_mac.g_lane[2].u_lane.accumulator[35]$_DFFE_PP_/Q,u_notch.power_hi[15]$_DFFE_PP_/D
"LMS",0.064,u_lms.u_weights.u_macro/A_DOUT[1],u_lms.u_weights.rdata[1]$_DFFE_PP_/D
"sequencer",1.211,scan_in[3],u_sequencer.lane_control[76]$_DFF_PP0_/SCD
"input ports",0.968,rst_n,u_reset.synced$_DFF_PN0_/RESET_B
"output ports",0.940,u_lms.u_weights.rdata[28]$_DFFE_PP_/Q,scan_out[1]
"all",0.052,u_mac.g_lane[2].u_lane.accumulator[0]$_DFFE_PP_/Q,u_mac.g_lane[2].u_lane.accumulator[39]$_DFFE_PP_/D
