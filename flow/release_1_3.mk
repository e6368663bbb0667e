# Release 1.3, the 130 MHz grade's power recovery: the settings that differ from the grade's at
# both levels, read after flow/grade_130.mk. The outlines, pin orders, floorplans, decap share and
# repair margins stay the grade's.

# Clock tree of the partition from sg13g2_buf_2 and sg13g2_buf_4 only. Left to choose, the tree
# builder took sg13g2_buf_8 or sg13g2_buf_16 for 139 of its 322 ungated buffers, and the internal
# power of those 322 was 1.86 mW of the partition's 8.85 (runs/release_1.3.rst). With the smaller
# cells and the spare gates below it is 0.79 mW, and the partition's insertion 2.61 ns against its
# 2.7.
canceller_clock_tree += CTS_BUF_LIST='sg13g2_buf_2 sg13g2_buf_4' CTS_MAX_SKEW=0.2

# The spare flops, 64 in the partition and 124 at the top, drew 5.6 uW each on the ungated clock,
# and the tree gave them leaf buffers of their own. Each cluster's pair is clocked through a clock
# gate of the cluster, held shut by its tie-low (flow/spare_cells.tcl); that took the partition
# from 7.68 to 7.08 mW with the tree above. A fix that takes a spare flop moves its gate's enable
# onto the cluster's tie-high. With the gates the tree came to 2.94 ns, over the partition's 2.7,
# unless the tree builder's own skew bound is 0.2 ns (0.15 in the grade); the partition's skew
# stays within its 0.35 ns share.
$(foreach level,canceller channelizer,$(eval $(level)_spares += SPARE_CLOCK_GATE=sg13g2_slgcp_1))

# Clock tree of the top from sg13g2_buf_2, sg13g2_buf_4 and sg13g2_buf_8, with sink clusters up to
# 100 um across. Left to choose, the tree builder took sg13g2_buf_16 for 66 of the top's cells and
# gave the 2,986 sinks of its ungated core_clk tree 568 leaf buffers at 60 um; the internal power
# of its ungated buffers was 5.0 mW of the top's own 28.25 (runs/release_1.3.rst). Without
# sg13g2_buf_8 the tree came 1 ns too late for the common insertion.
channelizer_clock_tree += CTS_BUF_LIST='sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8' CTS_CLUSTER_DIAMETER=100

# The top's repairs aim higher, and may spend more area on it. With the leaner tree the top's
# long port wires (scan inputs into the partitions and to their first flops, dm_ready into the
# merger) ended 0.1 to 0.2 ns below their repair's view, which reads 12% less capacitance than the
# sign-off's slow corner, and the repairs stopped short of their margins where area was priced at
# its default (tools/repair_price.tcl). The grade's margins stay the floor.
$(eval channelizer_clock_tree = $$(filter-out SETUP_MARGIN=%,$(value channelizer_clock_tree)) SETUP_MARGIN=0.45)
$(eval channelizer_global_route = $$(filter-out SETUP_MARGIN=%,$(value channelizer_global_route)) SETUP_MARGIN=0.45)
$(eval channelizer_route_repair = $$(filter-out ROUTED_SETUP_MARGIN=%,$(value channelizer_route_repair)) ROUTED_SETUP_MARGIN=0.45)
top_repair_price = REPAIR_HOOK=tools/repair_price.tcl REPAIR_AREA_PER_PERIOD=10
channelizer_clock_tree += $(top_repair_price)
channelizer_global_route += $(top_repair_price)
channelizer_route_repair += $(top_repair_price)
# After release 1.3.2's repair the scan_in[13] port wire into partition 3 ended 0.1 ns short at the
# slow corner, and the routed repair undid its one round for too little gain; it keeps any gain now,
# and the repairs at the clock tree and global route aim 0.45 ns high, as the routed one does.
$(eval channelizer_route_repair = $$(filter-out REPAIR_HOOK=%,$(value channelizer_route_repair)) REPAIR_HOOK=tools/repair_all_gains.tcl REPAIR_PRICE_HOOK=tools/repair_price.tcl)

# The SRAM ports whose read paths keep less than 0.2 ns on the routed layout get sg13g2_buf_1 in
# place of their clock delay cell (flow/clock_share_swap.tcl): the frame buffer's port A, whose
# read-data flops sit behind six gates that part near the root, and the first history buffer.
channelizer_route_repair += ROUTED_ECO=flow/clock_share_swap.tcl CLOCK_SHARE_CELLS='RM_IHPSG13_*' \
  CLOCK_SHARE_DELAY_CELL=sg13g2_dlygate4sd1_1 CLOCK_SHARE_SWAP_CELL=sg13g2_buf_1 CLOCK_SHARE_SWAP_BELOW=0.2
