# Canceller partition: sources, macros and settings by stage

canceller_RTL_LIST ?= rtl/canceller.f
canceller_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
canceller_SDC := constraints/canceller_func.sdc
canceller_BLACKBOXES :=

# Floorplan: a 2:1 core at 52% of cells and macros once the tree and repairs have grown the cells
canceller_floorplan = \
  UTILIZATION=52 \
  ASPECT=2 \
  CELL_GROWTH=1.15 \
  CORE_MARGIN='4.8 7.56' \
  MACRO_HALO='10 10' \
  MACRO_GAP=10 \
  ROW_MIN_WIDTH=20 \
  PIN_LAYER_VERTICAL=Metal4 \
  PIN_LAYER_HORIZONTAL=Metal3 \
  PIN_SPACING=4.8

# Power grid: TopMetal1 straps are the partition's supply pins
canceller_pdn = \
  PDN_PIN_LAYERS=TopMetal1 \
  PDN_RAIL_WIDTH=0.44 \
  PDN_CORE_STRAPS='TopMetal1 4.0 60.0 20.0' \
  PDN_SRAM_CELLS='RM_IHPSG13_.*' \
  PDN_SRAM_STRAPS='Metal5 2.0 2.0 20.0 5.0' \
  PDN_BLOCK_CELLS=

# Global placement
canceller_global_place = \
  PLACE_DENSITY=0.62 \
  PLACE_PAD=0

# Scan chains: four, one clock domain
canceller_stitch = \
  SCAN_CHAIN_PORTS='scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]' \
  SCAN_BAND=20

# Detailed placement and repair before the clock tree
canceller_detail_place = \
  SLEW_MARGIN=20 \
  CAP_MARGIN=20 \
  TIE_SEPARATION=5 \
  REPAIR_SETUP=1 \
  SETUP_MARGIN=0
