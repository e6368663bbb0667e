tb/dm_handshake_check.sv
tb/rg_handshake_check.sv
tb/channelizer_tb.sv
