class,slack_ns,start,end
"SRAM read u_lms.u_references.u_macro",1.293,u_lms.u_references.u_macro/A_DOUT[11],u_lms.u_references.rdata[11]$_DFFE_PP_/D
"SRAM input u_lms.u_references.u_macro",2.237,u_bin_in.window_hi[2]$_DFF_P_/Q,u_lms.u_references.u_macro/A_DIN[3]
"SRAM read u_lms.u_weights.u_macro",1.037,u_lms.u_weights.u_macro/A_DOUT[1],u_lms.u_weights.rdata[1]$_DFFE_PP_/D
"SRAM input u_lms.u_weights.u_macro",2.447,u_bin_in.ready_seen$_DFF_PP0_/Q,u_lms.u_weights.u_macro/A_DIN[3]
"SRAM read u_notch.u_state.u_macro",2.146,u_notch.u_state.u_macro/A_DOUT[0],u_notch.u_state.rdata[0]$_DFFE_PP_/D
"SRAM input u_notch.u_state.u_macro",1.784,u_sequencer.channel_active$_DFF_PP0_/Q,u_notch.u_state.u_macro/A_DIN[0]
"MAC lanes",1.025,u_mac.g_lane[2].u_lane.accumulator[0]$_DFFE_PP_/Q,u_mac.g_lane[2].u_lane.accumulator[39]$_DFFE_PP_/D
"notch",1.045,u_mac.g_lane[2].u_lane.accumulator[35]$_DFFE_PP_/Q,u_notch.power_hi[15]$_DFFE_PP_/D
"LMS",1.037,u_lms.u_weights.u_macro/A_DOUT[1],u_lms.u_weights.rdata[1]$_DFFE_PP_/D
"sequencer",1.532,scan_in[3],u_sequencer.lane_control[76]$_DFF_PP0_/SCD
"input ports",1.289,rst_n,u_reset.synced$_DFF_PN0_/RESET_B
"output ports",1.261,u_lms.u_weights.rdata[28]$_DFFE_PP_/Q,scan_out[1]
"all",1.025,u_mac.g_lane[2].u_lane.accumulator[0]$_DFFE_PP_/Q,u_mac.g_lane[2].u_lane.accumulator[39]$_DFFE_PP_/D
