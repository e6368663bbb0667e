# 130 MHz grade (release 1.2): the settings that differ from release 1.0's at both levels. The
# grade keeps 1.0's outlines, pin orders, floorplans and MAC_LANES, and its own build folder.

# Each SRAM port's clock pin on the leaf of the nearest clock gate of its read-data flops, behind
# a delay cell (flow/clock_share.tcl): the read paths, with 0.18 to 0.50 ns of margin at 130 MHz
# (specification, Release 1.2), then share the tree with their capture flops, and the macro's
# clock comes about 0.2 ns ahead of theirs. Straight on the leaf it came 0.35 ns ahead, which
# put the partition's skew at 0.49 ns against its share of 0.35; with sg13g2_buf_2 at 0.38.
grade_clock_share = \
  CLOCK_TREE_HOOK=flow/clock_share.tcl \
  CLOCK_SHARE_CELLS='RM_IHPSG13_*' \
  CLOCK_SHARE_FANOUT=8 \
  CLOCK_SHARE_DELAY_CELL=sg13g2_dlygate4sd1_1

# Setup margins of the repairs from the clock tree on. The final timing at the slow corner reads
# the extraction with 12% more capacitance than the flow's repairs see, and the first pass of the
# grade's top ended 0.12 ns worse there than at the flow's last repair; so each repair aims 0.1 to
# 0.15 ns higher than in release 1.0. Before the tree the margin stays 1.0's: 0.1 ns there moved
# the partition's placement so that its tree came 0.3 ns later (2.57 against 2.26 ns).
$(foreach level,canceller channelizer,$(eval $(level)_clock_tree = $$(filter-out SETUP_MARGIN=%,$(value $(level)_clock_tree)) SETUP_MARGIN=0.15 $$(grade_clock_share)))
$(foreach level,canceller channelizer,$(eval $(level)_global_route = $$(filter-out SETUP_MARGIN=%,$(value $(level)_global_route)) SETUP_MARGIN=0.12))
$(foreach level,canceller channelizer,$(eval $(level)_route_repair = $$(filter-out ROUTED_SETUP_MARGIN=%,$(value $(level)_route_repair)) ROUTED_SETUP_MARGIN=0.1))
# The top after release 1.3.2's repair: its PFB path from pair to run_slot read +0.24 ns or more in
# the routed repair's own extraction and -0.19 ns at the final slow corner, a gap of 0.42 ns. The
# top's routed repair aims 0.45 ns high and keeps rounds of any gain, since its one round at that
# margin was undone for too little gain (tools/repair_all_gains.tcl).
$(eval channelizer_route_repair = $$(filter-out ROUTED_SETUP_MARGIN=%,$(value channelizer_route_repair)) ROUTED_SETUP_MARGIN=0.45 REPAIR_HOOK=tools/repair_all_gains.tcl)
# That round gained nothing, so the top's repairs at the clock tree and global route aim 0.3 ns
# high, as release 1.3's do, where its top kept +0.19 ns at the sign-off's slow corner.
$(eval channelizer_clock_tree = $$(filter-out SETUP_MARGIN=%,$(value channelizer_clock_tree)) SETUP_MARGIN=0.3)
$(eval channelizer_global_route = $$(filter-out SETUP_MARGIN=%,$(value channelizer_global_route)) SETUP_MARGIN=0.3)
# The flat timing at the fast corner reads the top's scan paths about 40 ps lower than the top's
# own final timing, close to the +20 ps that the grade keeps, so the top's routed repair aims at
# 0.1 ns of hold. The repair undoes its round, setup and hold together, for too little gain, so
# the layout is the one without it, at +23 ps flat. Release 1.3's top, at +0.094 ns flat, keeps its own.
ifeq ($(VARIANT),)
$(eval channelizer_route_repair = $$(filter-out ROUTED_HOLD_MARGIN=%,$(value channelizer_route_repair)) ROUTED_HOLD_MARGIN=0.1)
# The scan wire into u_bin_dealer.pending[1] runs 2,933 um on thin metal (3.6 kohm, 0.62 pF) from
# the scan_in port's buffer to the flop. The final timing and the sign-off read 2.54 ns of slew at
# its end at the slow corner, over the limit of 2.507 ns, where the routed repair's own timing
# reads 1.31 ns on the same extraction and so repairs nothing. The top's global route keeps 30% of
# slew margin, which leaves that wire as it is, and a buffer halfway along it, routed on the
# repaired layout (flow/split_wire.tcl), splits it in two.
$(eval channelizer_global_route = $$(filter-out SLEW_MARGIN=%,$(value channelizer_global_route)) SLEW_MARGIN=30)
channelizer_route_repair += ROUTED_ECO=flow/split_wire.tcl SPLIT_WIRE_PINS='u_bin_dealer.pending*1*_DFFE*/SCD' SPLIT_WIRE_CELL=sg13g2_buf_4
endif
# The partition keeps release 1.0's outline, so that pins, pin order and the top's floorplan stay
# as released: its core of 3,067 sites by 192 rows (1,472.16 x 725.76 um), die 1,481.76 x 740.88 um.
# From the grade's own netlist the utilization rule would give a slightly larger die.
canceller_floorplan += CORE_SITES_ROWS='3067 192'

# The top's register read: reg_addr, which the bridge takes over from rg_clk under a bound that
# leaves clock latency out, feeds the register file's read multiplexer, whose inputs come from
# across the strip. Its flops came among the tree's latest (4.54 ns against 4.00 at the capture
# flops) and the path missed by 0.22 ns at sign-off's slow corner in the first closure run. Their
# clock pins move one level up the tree (flow/clock_share.tcl), which took the path's slack to
# +0.15 ns or more. Late capture instead (a delay cell at each rdata flop) put the top's skew at
# 0.70 ns and its insertion at 5.19 ns; a region around the register file pulled its cells over the
# FFT's, whose paths then missed by 0.47 ns.
channelizer_clock_tree += CLOCK_EARLY_FLOPS='u_reg_bridge.reg_addr* 1'

# The partition's power at 130 MHz, from its grade run, for the top's own drop check
channelizer_ir := $(subst BLOCK_POWER_MW='canceller 6.57',BLOCK_POWER_MW='canceller 8.85',$(channelizer_ir))

# Supply bridges to every partition pin. The partitions sit 1,512 um apart, 12 um off the strip's
# 60 um strap pitch, so with 1.0's strap offset partition 2's pins fall 28 to 32 um from the
# nearest strip strap of their net, beyond the bridges' 20 um reach, and the strip under it was
# fed only sideways. Under the FFT that gave 13.4 mV on VDD in the top's own drop check, against
# its 12 mV (runs/release_1.2.rst). An offset of 42.56 um puts every partition's pins within 5.8
# to 17.8 um of a strap, and the grid now fails where a pin is left without a bridge.
channelizer_pdn := $(subst TopMetal1 4.0 60.0 20.0,TopMetal1 4.0 60.0 42.56,$(channelizer_pdn)) PDN_BRIDGE_EVERY_PIN=1
