# Canceller partition: sources, macros and settings by stage

canceller_RTL_LIST ?= rtl/canceller.f
canceller_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
canceller_SDC := constraints/canceller_func.sdc
canceller_BLACKBOXES :=

# Floorplan: a 2:1 die at 52% of cells and macros once the tree and repairs have grown the cells
canceller_floorplan = \
  UTILIZATION=52 \
  DIE_ASPECT=2 \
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

# Timing views of the corners that the back end repairs at; hold is judged at both. Behind the clock
# tree scan shift is timed too.
canceller_corners = \
  MAIN_MODE=func \
  OTHER_MODES='shift constraints/canceller_shift.sdc' \
  CORNERS='slow fast' \
  CELL_LIB_FAST=$(CELL_LIB_FAST) \
  MACRO_LIBS_FAST='$(call sram_lib_fast,$(canceller_MACROS))'

# Spare-cell clusters: every flop must lie within 150 um of one, and a grid of 200 um at most
# leaves none further than 141 um from its tile's middle
canceller_spares = \
  SPARE_PITCH=200 \
  SPARE_PREFIX=spare_ \
  SPARE_FLOP=sg13g2_sdfrbp_1 \
  SPARE_FLOPS=2 \
  SPARE_GATES='sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1' \
  TIE_LOW=sg13g2_tielo \
  TIE_LOW_PIN=L_LO \
  FLOP_RESET_PIN=RESET_B \
  MACRO_HALO='10 10'

# Clock tree and repair behind it
canceller_clock_tree = \
  $(canceller_corners) \
  CLOCK_NDR_WIDTH='*2' \
  CLOCK_NDR_SPACING='*2' \
  CTS_CLUSTER_SIZE=8 \
  CTS_CLUSTER_DIAMETER=60 \
  CTS_BUF_DISTANCE=100 \
  CTS_MAX_SKEW=0.15 \
  SLEW_MARGIN=20 \
  CAP_MARGIN=20 \
  SETUP_MARGIN=0.05 \
  HOLD_MARGIN=0.1 \
  HOLD_BUFFER_PERCENT=20

# Decap before detailed routing: at least 5% of the cell area. Far more goes in, because the rows'
# plain fill has too little active area and Metal1 for the kit's density minimums of both, and
# filler squares do not fit between the rails of a row.
canceller_decap = \
  TREE_BUILT=1 \
  $(canceller_corners) \
  DECAP_CELLS='sg13g2_decap_*' \
  DECAP_SHARE=40 \
  DECAP_MIN_SHARE=5 \
  POWER_NET=VDD \
  SUPPLY_VOLTAGE=1.08

# Global route with repair and antenna diodes
canceller_global_route = \
  TREE_BUILT=1 \
  $(canceller_corners) \
  DIODE_CELL=sg13g2_antennanp \
  DIODE_PIN=A \
  ROUTING_ADJUSTMENT='Metal2 0.4 Metal3 0.3 Metal4 0.05 Metal5 0' \
  SLEW_MARGIN=20 \
  CAP_MARGIN=20 \
  SETUP_MARGIN=0.02 \
  HOLD_MARGIN=0.1 \
  HOLD_BUFFER_PERCENT=20 \
  ANTENNA_MARGIN=30

# Detailed route, repair on its extracted parasitics, and fill
canceller_detail_route = \
  TREE_BUILT=1 \
  $(canceller_corners)

canceller_route_repair = \
  TREE_BUILT=1 \
  $(canceller_corners) \
  ROUTED_REPAIR_ROUNDS=3 \
  ROUTED_HOLD_MARGIN=0.05 \
  ROUTED_SETUP_MARGIN=0

canceller_fill = \
  TREE_BUILT=1 \
  $(canceller_corners) \
  FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8'

canceller_final = \
  TREE_BUILT=1 \
  $(canceller_corners) \
  FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8'

# Checks of the final layout. The partition's share of the chip's 0.7 ns of skew is half of it, and the
# rest is the top's tree and the balance between partitions.
canceller_checks = \
  $(canceller_spares) \
  $(canceller_decap) \
  INSERTION_LIMIT=2.7 \
  SKEW_LIMIT=0.35 \
  UTILIZATION=52 \
  UTILIZATION_TOLERANCE=2 \
  SPARE_DISTANCE=150 \
  SCAN_FLOPS='sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2' \
  CHAIN_OUTPUT_PINS='Q X Y' \
  CHAIN_THROUGH='sg13g2_buf_*:A sg13g2_dlygate*:A sg13g2_inv_*:A sg13g2_dllrq_*:D' \
  CHAIN_SPREAD=10

# Floorplan pictures: the partition's flops coloured by module
canceller_picture_groups = \
  PICTURE_GROUPS='mac ^u_mac\. lms ^u_lms\. notch ^u_notch\. sequencer ^u_sequencer\. {bin input} ^u_bin_in\. \
    {register slave} ^u_cr_slave\. {channel output} ^u_ch_out\.'
