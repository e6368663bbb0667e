{
 "top": "canceller",
 "files": [
  "rtl/common/sync_bit.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/core_reset_sync.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/sram_1p_512x32.sv",
  "rtl/common/sram_1p_512x16.sv",
  "rtl/common/sram_1p_512x64.sv",
  "rtl/common/sram_1p_256x48.sv",
  "rtl/common/sram_2p_512x32.sv",
  "rtl/canceller/mac_lane.sv",
  "rtl/canceller/mac.sv",
  "rtl/canceller/bin_in.sv",
  "rtl/canceller/notch.sv",
  "rtl/canceller/lms.sv",
  "rtl/canceller/sequencer.sv",
  "rtl/canceller/cr_slave.sv",
  "rtl/canceller/ch_out.sv",
  "rtl/canceller/canceller.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 7.692,
   "target_ns": 7.692
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "channelizer_tb",
  "files": [
   "rtl/common/sync_bit_plain.sv",
   "rtl/top/reg_slice.sv",
   "rtl/top/dc_fifo.sv",
   "rtl/top/reg_bridge.sv",
   "rtl/top/reg_file.sv",
   "rtl/top/merger.sv",
   "rtl/top/pfb_multiply.sv",
   "rtl/top/pfb.sv",
   "rtl/top/fft_twiddle.sv",
   "rtl/top/fft_multiply.sv",
   "rtl/top/fft.sv",
   "rtl/top/bin_dealer.sv",
   "rtl/top/channelizer.sv",
   "tb/dm_handshake_check.sv",
   "tb/rg_handshake_check.sv",
   "tb/channelizer_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_canceller_0",
  "plusargs": [
   "+test=workload +verilator+rand+reset+2",
   "+test=registers +verilator+rand+reset+2",
   "+test=backpressure +verilator+rand+reset+2",
   "+test=reset_dc +verilator+rand+reset+2",
   "+test=reset_core +verilator+rand+reset+2",
   "+test=reset_rg +verilator+rand+reset+2",
   "+test=tones +verilator+rand+reset+2",
   "+test=skip_one +verilator+rand+reset+2",
   "+test=overflow +verilator+rand+reset+2",
   "+test=saturation +verilator+rand+reset+2",
   "+test=notch_shift +verilator+rand+reset+2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/chn_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_512x16_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/canceller.mk",
  "sdc": [
   "constraints/canceller_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_channel_interval_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
