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
  PDN_BLOCK_CONNECT='TopMetal1 TopMetal2'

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
