class,slack_ns,start,end
"SRAM read u_lms.u_references.u_macro",0.326,u_lms.u_references.u_macro/A_DOUT[15],u_lms.u_references.rdata[15]$_DFFE_PP_/D
"SRAM input u_lms.u_references.u_macro",1.618,u_bin_in.valid_pin$_DFF_PP0_/Q,u_lms.u_references.u_macro/A_DIN[13]
"SRAM read u_lms.u_weights.u_macro",0.206,u_lms.u_weights.u_macro/A_DOUT[57],u_lms.u_weights.rdata[57]$_DFFE_PP_/D
"SRAM input u_lms.u_weights.u_macro",1.326,u_bin_in.valid_pin$_DFF_PP0_/Q,u_lms.u_weights.u_macro/A_DIN[62]
"SRAM read u_notch.u_state.u_macro",1.201,u_notch.u_state.u_macro/A_DOUT[6],u_notch.u_state.rdata[6]$_DFFE_PP_/D
"SRAM input u_notch.u_state.u_macro",1.142,u_bin_in.valid_pin$_DFF_PP0_/Q,u_notch.u_state.u_macro/A_DIN[5]
"MAC lanes",0.250,u_mac.g_lane[2].u_lane.operand_a[5]$_DFF_P_/Q,u_mac.g_lane[2].u_lane.partial_low[26]$_DFF_P_/D
"notch",0.423,u_mac.g_lane[2].u_lane.accumulator[37]$_DFFE_PP_/Q,u_notch.power_lo[15]$_DFFE_PP_/D
"LMS",0.206,u_lms.u_weights.u_macro/A_DOUT[57],u_lms.u_weights.rdata[57]$_DFFE_PP_/D
"sequencer",0.635,u_bin_in.pos_pin[1]$_DFF_P_/Q,u_sequencer.lane_control[29]$_DFF_PP0_/D
"input ports",1.041,cr_wdata[29],u_cr_slave.wdata_pin[29]$_DFF_P_/D
"output ports",0.859,u_lms.u_references.rdata[2]$_DFFE_PP_/Q,scan_out[1]
"all",0.206,u_lms.u_weights.u_macro/A_DOUT[57],u_lms.u_weights.rdata[57]$_DFFE_PP_/D
