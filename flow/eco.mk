# Release 1.1: a metal-only change of each level's released routed layout, made with its spare
# cells, the partition first and then the top on the changed partition's views
#
#   make canceller-1.1       the partition's changed layout, GDS, parasitics, timing and views
#   make channelizer-1.1     the same for the top, on the partition's 1.1 views and GDS
#   make LEVEL-1.1-checks    the project's own checks of a level's 1.1 layout
#   make release-1.1         both levels and their checks
#
# ECO_BASE is where the 1.0 layouts lie (the build itself by default), and ECO_SRC the copy of
# the sources with the release's patches applied.

ECO := $(BUILD)/release_1.1
ECO_BASE ?= $(BUILD)
ECO_SRC ?= $(BUILD)/eco/src
ECO_LEVELS := canceller channelizer

# Patched file list, naming the patched copy of each source
$(ECO)/%.f: rtl/%.f
	@mkdir -p $(dir $@)
	sed 's,^rtl/,$(ECO_SRC)/rtl/,' $< > $@

# Views of the changed partition, in place of 1.0's at the top
eco_block_lefs = $(if $($(1)_BLOCK_LEFS),$(ECO)/canceller/abstract/canceller.lef)
eco_block_lib = $(if $($(1)_BLOCK_LIBS),$(ECO)/canceller/abstract/canceller_$(2).lib)
eco_block_gds = $(if $($(1)_BLOCK_GDS),$(ECO)/canceller/final.gds)

# Environment of a level's 1.1 steps: the level's own, with the 1.1 partition's views
eco_env = $(call level_env,$(1)) REPORTS=$(ECO)/$(1)/reports \
  MACRO_LEFS='$(call sram_lef,$($(1)_MACROS)) $(call eco_block_lefs,$(1))' \
  MACRO_LIBS='$(call sram_lib,$($(1)_MACROS)) $(call eco_block_lib,$(1),slow)'
eco_corner_libs = MACRO_LIBS_FAST='$(call sram_lib_fast,$($(1)_MACROS)) $(call eco_block_lib,$(1),fast)'

# The change: spare pins reconnected, used spare flops stitched into the scan chains and reset
# like the reference flop given for each, touched nets routed again
eco_common = \
  ECO_MAX_FANOUT=8 \
  ECO_THROUGH='sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*' \
  ECO_INVERTERS='sg13g2_inv_*' \
  SPARE_PREFIX=spare_ \
  FLOP_RESET_PIN=RESET_B \
  SCAN_FLOPS='sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2'

canceller_eco = \
  ECO_CHANGES=flow/eco_canceller.tcl \
  ECO_FLOPS='spare_2_flop0 u_cr_slave.freeze$$_DFFE_PP0P_ spare_2_flop1 u_sequencer.freeze$$_DFFE_PP0P_'

channelizer_eco = \
  ECO_CHANGES=flow/eco_channelizer.tcl \
  ECO_FLOPS=

# Used spare flops under the names of the registers they hold, for the comparison with synthesis
canceller_eco_registers := spare_2_flop0=u_cr_slave.notch_hold$$_DFFE_PP0P_ spare_2_flop1=u_sequencer.notch_hold$$_DFFE_PP0P_
channelizer_eco_registers :=

# Liberty of the macros and partitions of a level, whose outputs the comparison takes as given
eco_cone_blocks = $(call sram_lib,$($(1)_MACROS)) $(call eco_block_lib,$(1),slow)

define eco_rules
# Synthesis of the patched sources, which the equivalence of 1.1 reads
$(ECO)/$(1)/1_synth.stamp: $(ECO)/$(1).f $(addprefix $(ECO_SRC)/,$(call list_files,$($(1)_RTL_LIST))) $(call eco_block_lib,$(1),slow) FORCE
	$$(call write_stamp,$$@,$(ECO)/$(1).f $$(addprefix $(ECO_SRC)/,$$(call list_files,$$($(1)_RTL_LIST))) $$($(1)_SDC) $(call eco_block_lib,$(1),slow) $(SYNTH_SCRIPT) tools/tools.mk,$$(call eco_env,$(1)) $$($(1)_BLACKBOXES))

$(ECO)/$(1)/1_synth.v: $(ECO)/$(1)/1_synth.stamp
	@mkdir -p $(ECO)/$(1)/synth
	@echo "$(1) 1.1 synthesis: $(SYNTH), log in $(ECO)/$(1)/synth/synth.log"
	@env $$(call eco_env,$(1)) OUT_DIR=$(ECO)/$(1)/synth RTL_LIST=$(ECO)/$(1).f BLACKBOXES='$$($(1)_BLACKBOXES)' \
	  $$(RUN_SYNTH) > $(ECO)/$(1)/synth/synth.log 2>&1 || { tail -20 $(ECO)/$(1)/synth/synth.log; exit 1; }
	@cp $(ECO)/$(1)/synth/$(1).v $$@

# The change on the released database, redone when the content of its inputs changes
$(ECO)/$(1)/final.stamp: $(ECO_BASE)/$(1)/final.odb $(call eco_block_lefs,$(1)) $(call eco_block_lib,$(1),slow) FORCE
	$$(call write_stamp,$$@,$(ECO_BASE)/$(1)/final.odb $(call eco_block_lefs,$(1)) $(call eco_block_lib,$(1),slow) $(call eco_block_lib,$(1),fast) flow/eco.tcl flow/eco_$(1).tcl flow/load.tcl $$($(1)_SDC) tools/tools.mk,$$(call eco_env,$(1)) $$($(1)_final) $(eco_common) $$($(1)_eco))

$(ECO)/$(1)/final.odb: $(ECO)/$(1)/final.stamp
	@mkdir -p $(ECO)/$(1)/reports
	@echo "$(1) 1.1 change: $(PNR) on $(ECO_BASE)/$(1)/final.odb, log in $(ECO)/$(1)/eco.log"
	@env $$(call eco_env,$(1)) $$($(1)_final) $$(call eco_corner_libs,$(1)) $(eco_common) $$($(1)_eco) IN=$(ECO_BASE)/$(1)/final.odb OUT=$$@ \
	  $$(RUN_PNR) -log $(ECO)/$(1)/eco.log flow/eco.tcl > /dev/null || { tail -20 $(ECO)/$(1)/eco.log; rm -f $$@; exit 1; }

# Parasitics, extracted from the DEF as sign-off does, and scaled for each corner
$(ECO)/$(1)/final.spef: $(ECO)/$(1)/final.odb flow/parasitics.tcl
	@echo "$(1) 1.1 parasitics, log in $(ECO)/$(1)/parasitics.log"
	@env $$(call eco_env,$(1)) IN=$(ECO)/$(1)/final.def OUT=$$@ \
	  $$(RUN_TIMER) -log $(ECO)/$(1)/parasitics.log flow/parasitics.tcl > /dev/null || { tail -20 $(ECO)/$(1)/parasitics.log; exit 1; }

$(ECO)/$(1)/final_%.spef: $(ECO)/$(1)/final.spef
	@grep -q '^\*C_UNIT 1 PF' $$< || { echo "$$<: no capacitance unit of 1 PF to scale"; exit 1; }
	@sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $$(RC_SCALE_$$*) PF/' $$< > $$@

.SECONDARY: $(foreach corner,slow typ fast,$(ECO)/$(1)/final_$(corner).spef)

# Timing of each mode at each corner, as for 1.0
$(foreach mode,func shift,$(foreach corner,slow fast,
$(ECO)/$(1)/reports/final_$(mode)_$(corner).summary.txt: $(ECO)/$(1)/final_$(corner).spef flow/timing.tcl constraints/$(1)_$(mode).sdc
	@env $$(call eco_env,$(1)) CELL_LIB=$$(call corner_cell_lib,$(corner)) \
	  MACRO_LIBS='$$(call corner_sram_libs,$$($(1)_MACROS),$(corner)) $(call eco_block_lib,$(1),$(corner))' \
	  SDC=constraints/$(1)_$(mode).sdc MODE=$(mode) CORNER=$(corner) IN=$(ECO)/$(1)/final.def SPEF=$$< \
	  $$(RUN_TIMER) -log $(ECO)/$(1)/reports/final_$(mode)_$(corner).log flow/timing.tcl > /dev/null || { tail -20 $(ECO)/$(1)/reports/final_$(mode)_$(corner).log; exit 1; }
))

$(1)-1.1-timing: $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO)/$(1)/reports/final_$(mode)_$(corner).summary.txt))
	@cat $$^

# Slack of every path through a pin that the change wired, in each mode at each corner
$(foreach mode,func shift,$(foreach corner,slow fast,
$(ECO)/$(1)/reports/new_paths_$(mode)_$(corner).csv: $(ECO)/$(1)/final_$(corner).spef flow/eco_paths.tcl constraints/$(1)_$(mode).sdc
	@env $$(call eco_env,$(1)) CELL_LIB=$$(call corner_cell_lib,$(corner)) \
	  MACRO_LIBS='$$(call corner_sram_libs,$$($(1)_MACROS),$(corner)) $(call eco_block_lib,$(1),$(corner))' \
	  SDC=constraints/$(1)_$(mode).sdc MODE=$(mode) CORNER=$(corner) IN=$(ECO)/$(1)/final.def SPEF=$$< \
	  ECO_PATH_PINS='$$($(1)_eco_path_pins)' OUT=$$@ \
	  $$(RUN_TIMER) -log $(ECO)/$(1)/reports/new_paths_$(mode)_$(corner).log flow/eco_paths.tcl > /dev/null || { tail -20 $(ECO)/$(1)/reports/new_paths_$(mode)_$(corner).log; exit 1; }
))

$(1)-1.1-paths: $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO)/$(1)/reports/new_paths_$(mode)_$(corner).csv))
	@cat $$^ | sort -u -r

# GDS merged with the kit's layouts and the 1.1 partition's, and the density fill drawn again,
# since new wires displace some of it
$(1)_eco_gds_env = $$($(1)_gds_env) MACRO_LEFS='$$(call sram_lef,$$($(1)_MACROS)) $(call eco_block_lefs,$(1))' \
  BLOCK_GDS='$(call eco_block_gds,$(1))' IN=$(ECO)/$(1)/final.def

$(ECO)/$(1)/gds/unfilled.gds: $(ECO)/$(1)/final.odb $(call eco_block_gds,$(1)) flow/gds_merge.py
	@mkdir -p $$(dir $$@)
	@echo "$(1) 1.1 GDS merge, log in $(ECO)/$(1)/gds/merge.log"
	@env $$($(1)_eco_gds_env) OUT=$$@ $$(RUN_GDS) flow/gds_merge.py > $(ECO)/$(1)/gds/merge.log 2>&1 || { tail -20 $(ECO)/$(1)/gds/merge.log; exit 1; }

$(ECO)/$(1)/gds/fill.gds: $(ECO)/$(1)/gds/unfilled.gds flow/metal_fill.drc
	@echo "$(1) 1.1 density fill, log in $(ECO)/$(1)/gds/fill.log"
	@$$(RUN_FILL) -r flow/metal_fill.drc -rd input=$$< -rd top_cell=$(1) -rd output=$$@ -rd threads=$(THREADS) \
	  -rd macros='{$$(subst $$(space),$$(comma),$$(strip $$($(1)_MACROS) $$($(1)_BLACKBOXES)))}' $$($(1)_metal_fill) > $(ECO)/$(1)/gds/fill.log 2>&1 || { tail -20 $(ECO)/$(1)/gds/fill.log; exit 1; }

$(ECO)/$(1)/final.gds: $(ECO)/$(1)/gds/fill.gds flow/gds_merge.py
	@echo "$(1) 1.1 filled GDS, log in $(ECO)/$(1)/gds/final.log"
	@env $$($(1)_eco_gds_env) FILL=$$< OUT=$$@ $$(RUN_GDS) flow/gds_merge.py > $(ECO)/$(1)/gds/final.log 2>&1 || { tail -20 $(ECO)/$(1)/gds/final.log; exit 1; }

$(ECO)/$(1)/pin_order.csv: $(ECO)/$(1)/final.odb checks/pin_order.tcl
	@env DEF=$(ECO)/$(1)/final.def OUT=$$@ LEFS='$(TECH_LEF) $(CELL_LEF) $$(call sram_lef,$$($(1)_MACROS)) $(call eco_block_lefs,$(1))' \
	  $$(RUN_CHECK) checks/pin_order.tcl > $(ECO)/$(1)/reports/pin_order.log 2>&1 || { tail -5 $(ECO)/$(1)/reports/pin_order.log; exit 1; }

# The changed netlist against the synthesis of the patched sources: every register, output and
# macro input agrees, those of the changed cone by the solver
$(ECO)/$(1)/reports/cones.log: $(ECO)/$(1)/final.odb $(ECO)/$(1)/1_synth.v $(call eco_block_lib,$(1),slow) flow/eco_cones.py
	@echo "$(1) 1.1 netlist against the patched synthesis, log in $$@"
	@python3 flow/eco_cones.py --top $(1) --liberty $(CELL_LIB) --blocks '$(call eco_cone_blocks,$(1))' \
	  --reference $(ECO)/$(1)/1_synth.v --netlist $(ECO)/$(1)/final.v --unused '$$($(1)_SPARE_PREFIX)*' \
	  --match '$$($(1)_eco_registers)' --prove '$$($(1)_eco_prove)' > $$@.new 2>&1; \
	  status=$$$$?; grep -E '^(FIGURE|FAIL|PASS)' $$@.new; test $$$$status -eq 0 && mv $$@.new $$@

# Layers of the 1.1 GDS against the released one: only Metal1 to Metal5 and Via1 to Via4, with
# their fill, may differ
$(ECO)/$(1)/reports/gds_layers.log: $(ECO)/$(1)/final.gds $(ECO_BASE)/$(1)/final.gds checks/gds_layers.py
	@echo "$(1) 1.1 GDS layers against 1.0's, log in $$@"
	@$$(RUN_GDS) checks/gds_layers.py --before $(ECO_BASE)/$(1)/final.gds --after $(ECO)/$(1)/final.gds \
	  --may-change '$(ECO_METAL_LAYERS)' --threads $(THREADS) > $$@.new 2>&1; \
	  status=$$$$?; grep -E '^(FIGURE|FAIL|PASS)' $$@.new; test $$$$status -eq 0 && mv $$@.new $$@

$(1)-1.1: $(ECO)/$(1)/final.gds $(1)-1.1-timing $(1)-1.1-paths $(ECO)/$(1)/pin_order.csv $(ECO)/$(1)/reports/cones.log
endef

# GDS layers of Metal1 to Metal5 and Via1 to Via4
ECO_METAL_LAYERS := 8 19 10 29 30 49 50 66 67

# Output pins of the cells that the change wired, whose paths are reported
canceller_eco_path_pins := spare_2_flop0/Q spare_2_flop1/Q spare_3_nand2_1/Y spare_3_inv_1/Y spare_3_mux2_1/X \
  spare_2_mux2_1/X spare_4_mux2_1/X spare_11_inv_1/Y spare_11_nor2_1/Y
channelizer_eco_path_pins := spare_21_mux2_1/X _32858_/Y

canceller_SPARE_PREFIX := spare_
channelizer_SPARE_PREFIX := spare_
# Points proved by the solver besides those that read a used spare flop: the registers of the
# partition's cr_slave, and every register of the top's register file
canceller_eco_prove := register u_cr_slave\..*
channelizer_eco_prove := register u_reg_file\..*

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))

# Views of the changed partition for the top, each corner in a session of its own
$(ECO)/canceller/abstract/model.sdc: $(canceller_SDC)
	@mkdir -p $(dir $@)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(ECO)/canceller/abstract.stamp: $(ECO)/canceller/final.odb $(ECO)/canceller/abstract/model.sdc \
  $(foreach corner,$(ABSTRACT_CORNERS),$(ECO)/canceller/final_$(corner).spef) FORCE
	$(call write_stamp,$@,$(filter-out FORCE,$^) flow/abstract.tcl flow/load.tcl tools/tools.mk,$(call eco_env,canceller))

$(ECO)/canceller/abstract/canceller.lef $(foreach corner,$(ABSTRACT_CORNERS),$(ECO)/canceller/abstract/canceller_$(corner).lib) &: \
  $(ECO)/canceller/abstract.stamp
	@$(foreach corner,$(ABSTRACT_CORNERS),echo "canceller 1.1 $(corner) view, log in $(ECO)/canceller/abstract/$(corner).log" && \
	  env $(call eco_env,canceller) SDC=$(ECO)/canceller/abstract/model.sdc IN=$(ECO)/canceller/final.odb CORNER=$(corner) \
	  CELL_LIB=$(call corner_cell_lib,$(corner)) MACRO_LIBS='$(call corner_sram_libs,$(canceller_MACROS),$(corner))' \
	  SPEF=$(ECO)/canceller/final_$(corner).spef \
	  ABSTRACT_LEF=$(if $(filter slow,$(corner)),$(ECO)/canceller/abstract/canceller.lef) ABSTRACT_LIB=$(ECO)/canceller/abstract/canceller_$(corner).lib \
	  $(RUN_PNR) -log $(ECO)/canceller/abstract/$(corner).log flow/abstract.tcl > /dev/null || { tail -20 $(ECO)/canceller/abstract/$(corner).log; exit 1; };)

canceller-1.1: $(ECO)/canceller/abstract/canceller.lef

# Hand-off views of 1.1 with their manifest, by the 1.0 rules on the 1.1 build, written by
# make handoff too unless RELEASE is 1.0; a 1.1 change exists only on the 115 MHz build
RELEASE ?= 1.1
release-1.1-handoff: canceller-1.1 channelizer-1.1
	@$(eco_make) handoff RELEASE=1.0

ifneq ($(RELEASE),1.0)
ifeq ($(GRADE),115)
handoff: release-1.1-handoff
endif
endif

.PHONY: release-1.1 release-1.1-handoff $(foreach level,$(ECO_LEVELS),$(level)-1.1 $(level)-1.1-timing $(level)-1.1-paths $(level)-1.1-checks)
release-1.1: canceller-1.1 channelizer-1.1 canceller-1.1-checks channelizer-1.1-checks

# The project's own checks on the 1.1 layouts, by the rules of 1.0 pointed at the 1.1 build. The
# changed layouts and views are given as old (-o), so that no 1.0 rule builds them anew.
ECO_KEEP := $(foreach level,$(ECO_LEVELS),-o $(ECO)/$(level)/final.odb) -o $(ECO)/canceller/abstract.stamp
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO) $(ECO_KEEP)

# Chain lengths of 1.1: both used spares join chain 0 of the partition, which grows from 388 to
# 390 flops in each of the four partitions; the top's own ten chains are unchanged
canceller_1.1_CHAIN_LENGTHS := 390 389 389 389
channelizer_1.1_CHAIN_LENGTHS := $(foreach partition,0 1 2 3,$(canceller_1.1_CHAIN_LENGTHS)) $(foreach chain,$(shell seq 10),367/368)

canceller-1.1-checks: canceller-1.1 $(ECO)/canceller/reports/spare_selftest.log $(ECO)/canceller/reports/scan_selftest.log \
  $(ECO)/canceller/reports/gds_layers.log $(ECO)/canceller/reports/gds_selftest.log $(ECO)/canceller/reports/cones_selftest.log
	@$(eco_make) canceller-checks
	@$(eco_make) canceller-scan-sim canceller_CHAIN_LENGTHS='$(canceller_1.1_CHAIN_LENGTHS)'
	@$(eco_make) canceller-x-sim-netlist

channelizer-1.1-checks: canceller-1.1 channelizer-1.1 $(ECO)/channelizer/reports/gds_layers.log
	@$(eco_make) channelizer-checks
	@$(eco_make) channelizer-scan-sim channelizer_CHAIN_LENGTHS='$(channelizer_1.1_CHAIN_LENGTHS)'
	@$(eco_make) channelizer-x-sim-netlist
	@$(eco_make) flat-timing

# The spare check must fail on a layout where a donor leaves flops uncovered: the 1.1 partition
# with cluster 3's first flop taken off its tie, as if it held a function
$(ECO)/canceller/reports/spare_selftest.log: $(ECO)/canceller/final.odb checks/spare_cells.tcl
	@sed 's/ ( spare_3_flop0 D )//' $(ECO)/canceller/final.def > $(ECO)/canceller/reports/spare_selftest.def
	@! cmp -s $(ECO)/canceller/final.def $(ECO)/canceller/reports/spare_selftest.def || { echo "FAIL: spare self-test: spare_3_flop0 D is on no tie net"; exit 1; }
	@echo "spare self-test: spare_3_flop0 taken off its tie, the check must fail"
	@env $(call level_env,canceller) $(canceller_checks) IN=$(ECO)/canceller/reports/spare_selftest.def \
	  $(RUN_TIMER) checks/spare_cells.tcl > $@.new 2>&1; status=$$?; grep -E '^(FIGURE|PASS|FAIL|clusters)' $@.new; \
	  if test $$status -eq 1 && grep -q 'from a whole cluster' $@.new; then mv $@.new $@; echo "PASS spare self-test: the check fails"; \
	  else echo "FAIL spare self-test: the check did not fail on the uncovered flops"; exit 1; fi

# The scan check must fail on a netlist where a spare flop takes a function but joins no chain
$(ECO)/canceller/reports/scan_selftest.log: $(ECO)/canceller/final.odb checks/scan_chains.py
	@sed '/ spare_5_flop0 (/,/;/s/\.D(spare_5_tie_low_net)/.D(_01869_)/' $(ECO)/canceller/final.v > $(ECO)/canceller/reports/scan_selftest.v
	@! cmp -s $(ECO)/canceller/final.v $(ECO)/canceller/reports/scan_selftest.v || { echo "FAIL: scan self-test: spare_5_flop0 D is not on its tie net"; exit 1; }
	@echo "scan self-test: spare_5_flop0 given a function but no chain, the check must fail"
	@env $(call level_env,canceller) $(canceller_checks) NETLIST=$(ECO)/canceller/reports/scan_selftest.v \
	  $(RUN_GDS) checks/scan_chains.py > $@.new 2>&1; status=$$?; grep -E '^(FIGURE|PASS|FAIL)' $@.new; \
	  if test $$status -eq 1 && grep -q '1 scan flops are on no chain' $@.new; then mv $@.new $@; echo "PASS scan self-test: the check fails"; \
	  else echo "FAIL scan self-test: the check did not fail on the spare flop off the chains"; exit 1; fi

# The layer check must fail when Metal2 is held, since the change routes on it
$(ECO)/canceller/reports/gds_selftest.log: $(ECO)/canceller/final.gds checks/gds_layers.py
	@echo "GDS layer self-test: Metal2 held, the check must fail"
	@$(RUN_GDS) checks/gds_layers.py --before $(ECO_BASE)/canceller/final.gds --after $(ECO)/canceller/final.gds \
	  --may-change '$(filter-out 10,$(ECO_METAL_LAYERS))' --threads $(THREADS) > $@.new 2>&1; status=$$?; grep -E '^(FIGURE|PASS|FAIL)' $@.new; \
	  if test $$status -eq 1 && grep -q '^FAIL: .* 10/0' $@.new; then mv $@.new $@; echo "PASS GDS layer self-test: the check fails"; \
	  else echo "FAIL GDS layer self-test: the check did not fail on Metal2"; exit 1; fi

# The comparison must fail on the released netlist, which lacks the change
$(ECO)/canceller/reports/cones_selftest.log: $(ECO)/canceller/1_synth.v $(ECO_BASE)/canceller/final.v flow/eco_cones.py
	@echo "comparison self-test: the 1.0 netlist against the patched synthesis, the check must fail"
	@python3 flow/eco_cones.py --top canceller --liberty $(CELL_LIB) --blocks '$(call eco_cone_blocks,canceller)' \
	  --reference $(ECO)/canceller/1_synth.v --netlist $(ECO_BASE)/canceller/final.v --unused '$(canceller_SPARE_PREFIX)*' \
	  --prove '$(canceller_eco_prove)' > $@.new 2>&1; status=$$?; grep -E '^(FIGURE|PASS|FAIL)' $@.new; \
	  if test $$status -eq 1 && grep -q 'cr_rdata\[17\].* differs' $@.new; then mv $@.new $@; echo "PASS comparison self-test: the check fails"; \
	  else echo "FAIL comparison self-test: the check did not fail on the 1.0 netlist"; exit 1; fi
