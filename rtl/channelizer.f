rtl/common/sync_bit.sv
rtl/common/sync_bit_plain.sv
rtl/common/reset_sync.sv
rtl/common/core_reset_sync.sv
rtl/common/clock_gate.sv
rtl/common/sram_1p_512x32.sv
rtl/common/sram_1p_512x16.sv
rtl/common/sram_1p_512x64.sv
rtl/common/sram_1p_256x48.sv
rtl/common/sram_2p_512x32.sv
rtl/canceller/mac_lane.sv
rtl/canceller/mac.sv
rtl/canceller/bin_in.sv
rtl/canceller/notch.sv
rtl/canceller/lms.sv
rtl/canceller/sequencer.sv
rtl/canceller/cr_slave.sv
rtl/canceller/ch_out.sv
rtl/canceller/canceller.sv
rtl/top/reg_slice.sv
rtl/top/dc_fifo.sv
rtl/top/reg_bridge.sv
rtl/top/reg_file.sv
rtl/top/merger.sv
rtl/top/pfb_multiply.sv
rtl/top/pfb.sv
rtl/top/fft_twiddle.sv
rtl/top/fft_multiply.sv
rtl/top/fft.sv
rtl/top/bin_dealer.sv
rtl/top/channelizer.sv
