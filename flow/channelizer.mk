# Channelizer top level: sources, macros, partition views and settings by stage

channelizer_RTL_LIST ?= rtl/channelizer.f
channelizer_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
channelizer_SDC := constraints/channelizer_func.sdc
channelizer_BLACKBOXES := canceller
channelizer_BLOCK_LEFS := $(BUILD)/canceller/abstract/canceller.lef
channelizer_BLOCK_LIBS := $(BUILD)/canceller/abstract/canceller_slow.lib

# Floorplan: four partitions along the north edge, a strip of about 400 um below them
channelizer_floorplan = \
  PARTITION=canceller \
  PARTITION_CHANNEL=30 \
  PARTITION_SIDE=60 \
  STRIP_HEIGHT=400 \
  CORE_MARGIN='4.8 7.56' \
  HISTORY_SRAM=RM_IHPSG13_1P_512x32_c2_bm_bist \
  COEFFICIENT_SRAM=RM_IHPSG13_1P_512x16_c2_bm_bist \
  FRAME_SRAM=RM_IHPSG13_2P_512x32_c2_bm_bist \
  CLOCK_STRETCH=120 \
  MACRO_HALO='10 10' \
  MACRO_GAP=10 \
  ROW_MIN_WIDTH=20 \
  PIN_LAYER_VERTICAL=Metal4 \
  PIN_LAYER_HORIZONTAL=Metal3 \
  PIN_SPACING=4.8

# Power grid: TopMetal1 over the strip, TopMetal2 over the whole die, joined to the partitions' TopMetal1
channelizer_pdn = \
  PDN_PIN_LAYERS=TopMetal2 \
  PDN_RAIL_WIDTH=0.44 \
  PDN_CORE_STRAPS='TopMetal1 4.0 60.0 20.0 TopMetal2 6.0 60.0 20.0' \
  PDN_SRAM_CELLS='RM_IHPSG13_.*' \
  PDN_SRAM_STRAPS='Metal5 2.0 2.0 20.0 5.0' \
  PDN_BLOCK_CELLS=canceller \
  PDN_BLOCK_CONNECT='TopMetal1 TopMetal2' \
  PDN_EXTRA=flow/channelizer_pdn.tcl \
  PDN_BRIDGE_CELL=canceller \
  PDN_BRIDGE_VIA=via6_7_4000_6000_3_2_1960_1960 \
  PDN_BRIDGE_REACH=20

# Global placement
channelizer_global_place = \
  PLACE_DENSITY=0.62 \
  PLACE_PAD=0

# Scan chains: the partitions' sixteen pass through whole; ten of the top's own, so that each is
# within 10% of a partition's chain
channelizer_stitch = \
  SCAN_CHAIN_PORTS='scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18] scan_in[19] scan_out[19] scan_in[20] scan_out[20] scan_in[21] scan_out[21] scan_in[22] scan_out[22] scan_in[23] scan_out[23] scan_in[24] scan_out[24] scan_in[25] scan_out[25]' \
  SCAN_BAND=20

# Detailed placement and repair before the clock tree
channelizer_detail_place = \
  SLEW_MARGIN=20 \
  CAP_MARGIN=20 \
  TIE_SEPARATION=5 \
  REPAIR_SETUP=1 \
  SETUP_MARGIN=0

# Timing views of the corners that the back end repairs at; hold is judged at both. Behind the clock
# tree scan shift is timed too, where the three clocks are one.
channelizer_corners = \
  MAIN_MODE=func \
  OTHER_MODES='shift constraints/channelizer_shift.sdc' \
  CORNERS='slow fast' \
  CELL_LIB_FAST=$(CELL_LIB_FAST) \
  MACRO_LIBS_FAST='$(call sram_lib_fast,$(channelizer_MACROS)) $(call block_lib_corner,$(channelizer_BLOCK_LIBS),fast)'

# Layouts of the partitions for the merged GDS
channelizer_BLOCK_GDS := $(BUILD)/canceller/final.gds

# Spare-cell clusters on the strip only: the partitions hold their own, and no top flop lies over them
channelizer_spares = \
  SPARE_PITCH=200 \
  SPARE_PREFIX=spare_ \
  SPARE_FLOP=sg13g2_sdfrbp_1 \
  SPARE_FLOPS=2 \
  SPARE_GATES='sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1' \
  SPARE_SKIP_CELLS=canceller \
  TIE_LOW=sg13g2_tielo \
  TIE_LOW_PIN=L_LO \
  FLOP_RESET_PIN=RESET_B \
  MACRO_HALO='10 10'

# Clock tree. The partitions' clock pins count with the latency that their views give, so the
# top's own sinks are balanced to the flops inside. The root then gets a delay that brings the
# sinks to the chip's common insertion. The down-converter and register clocks get the same, since
# scan shift drives all three ports as one clock.
channelizer_clock_tree = \
  $(channelizer_corners) \
  CLOCK_NDR_WIDTH='*2' \
  CLOCK_NDR_SPACING='*2' \
  CTS_CLUSTER_SIZE=8 \
  CTS_CLUSTER_DIAMETER=60 \
  CTS_BUF_DISTANCE=500 \
  CTS_MAX_SKEW=0.2 \
  CLOCK_LATENCY_AIM='core_clk 4.0 dc_clk 4.0 rg_clk 4.0' \
  CLOCK_DELAY_CELLS='sg13g2_dlygate4sd3_1 sg13g2_buf_8' \
  CLOCK_DELAY_COARSE=1.0 \
  SLEW_MARGIN=20 \
  CAP_MARGIN=20 \
  SETUP_MARGIN=0.05 \
  HOLD_MARGIN=0.1 \
  HOLD_BUFFER_PERCENT=20

# Decap before detailed routing, as in the partition
channelizer_decap = \
  TREE_BUILT=1 \
  $(channelizer_corners) \
  DECAP_CELLS='sg13g2_decap_*' \
  DECAP_SHARE=40 \
  DECAP_MIN_SHARE=5 \
  POWER_NET=VDD \
  SUPPLY_VOLTAGE=1.08

# Global route with repair and antenna diodes, also at the partitions' pins, whose views leave the
# gates and drivers behind them to the top
channelizer_global_route = \
  TREE_BUILT=1 \
  $(channelizer_corners) \
  DIODE_CELL=sg13g2_antennanp \
  DIODE_PIN=A \
  DIODE_BLOCKS=canceller \
  ROUTING_ADJUSTMENT='Metal2 0.35 Metal3 0.25 Metal4 0.05 Metal5 0' \
  SLEW_MARGIN=20 \
  CAP_MARGIN=30 \
  SETUP_MARGIN=0.02 \
  HOLD_MARGIN=0.15 \
  HOLD_BUFFER_PERCENT=20 \
  ANTENNA_MARGIN=30

# Detailed route, repair on its extracted parasitics, and fill
channelizer_detail_route = \
  TREE_BUILT=1 \
  $(channelizer_corners)

channelizer_route_repair = \
  TREE_BUILT=1 \
  $(channelizer_corners) \
  ROUTED_REPAIR_ROUNDS=3 \
  ROUTED_HOLD_MARGIN=0.05 \
  ROUTED_SETUP_MARGIN=0

channelizer_fill = \
  TREE_BUILT=1 \
  $(channelizer_corners) \
  FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8'

channelizer_final = \
  TREE_BUILT=1 \
  $(channelizer_corners) \
  FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8'

# Density fill: the partitions bring their own up to TopMetal1, and the top fills TopMetal2 over them
channelizer_metal_fill = \
  -rd blocks=canceller \
  -rd top_metal2=1

# Supply taps for the sign-off: five a rail on the TopMetal2 straps nearest the centre line
channelizer_taps = \
  TAP_NETS='VDD VSS' \
  TAP_LAYER=TopMetal2 \
  TAP_SHARES='10 30 50 70 90' \
  POWER_NET=VDD \
  SUPPLY_VOLTAGE=1.2

# The top's static drop, fed at the taps, at the typical corner as sign-off takes it. Each
# partition counts at the power of its own sign-off run (6.57 mW). The top's share of the chip's
# 1.6% is 1.0%.
channelizer_ir = \
  $(channelizer_taps) \
  BLOCK_POWER_MW='canceller 6.57' \
  IR_LIMIT=1.0

# Checks of the final layout. Insertion and skew count every flop and SRAM of all levels, the
# partitions' by their views.
channelizer_CHECKS := clock-slow clock-fast decap spare_cells ir
channelizer_checks = \
  $(channelizer_spares) \
  $(channelizer_decap) \
  INSERTION_LIMIT=5.1 \
  SKEW_LIMIT=0.7 \
  SPARE_DISTANCE=150

# Floorplan pictures: the top's flops coloured by module, with the register slices at the
# partitions' ports as one group
channelizer_picture_groups = \
  PICTURE_GROUPS='{register slices} ^g_partition.*\.g_(lane|channel|register) pfb ^u_pfb\. fft ^u_fft\. {dc fifo} ^u_dc_fifo\. \
    dealer ^u_bin_dealer\. merger ^u_merger\. {rg bridge, file} ^u_reg_(bridge|file)\.'
