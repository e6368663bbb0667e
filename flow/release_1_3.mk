# Release 1.3, the 130 MHz grade's power recovery: the settings that differ from the grade's at
# both levels, read after flow/grade_130.mk. The outlines, pin orders, floorplans, decap share and
# repair margins stay the grade's.

# Clock tree of the partition from sg13g2_buf_2 and sg13g2_buf_4 only. Left to choose, the tree
# builder took sg13g2_buf_8 or sg13g2_buf_16 for 139 of its 322 ungated buffers, and the internal
# power of those 322 was 1.86 mW of the partition's 8.85 (runs/release_1.3.rst). With the smaller
# cells it is 0.98 mW, and the partition's insertion comes to 2.55 ns against its 2.7.
canceller_clock_tree += CTS_BUF_LIST='sg13g2_buf_2 sg13g2_buf_4'

