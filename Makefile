# Synthesis and layout of the channelizer and its canceller partition, level by level
#
#   make canceller-synth      netlist of the partition
#   make canceller-place      the partition through detailed placement
#   make canceller-route      the partition through spare cells, clock tree, decap and routing
#   make canceller-final      its filled GDS, netlist, parasitics and views for the top
#   make canceller-abstract   its LEF and timing views for the top
#   make canceller-checks     clock tree, utilization, decap, spare-cell and scan checks
#   make channelizer-place    the top on placed copies of the partition
#   make channelizer-final    the top through routing to its filled GDS, merged with the partitions
#   make LEVEL-pictures       layout pictures of the floorplan, grid and placement
#   make doc-pictures         the floorplan pictures in doc/images, from both levels' layouts
#   make LEVEL-equiv          proof that the placed netlist equals the RTL
#   make clean
#
# GRADE selects the speed grade: 115 (core_clk at 115 MHz, releases 1.0 and 1.1, in build/) or 130
# (130 MHz, release 1.2, in build/grade_130/), e.g. make GRADE=130 canceller-final. VARIANT=1.3
# selects release 1.3 of the 130 MHz grade, in build/release_1_3/.

GRADES := 115 130
# VARIANT=1.3 selects release 1.3, the grade's power recovery: the 130 MHz grade's settings and
# its own (flow/release_1_3.mk), in build/release_1_3, e.g. make VARIANT=1.3 canceller-final.
VARIANTS := 1.3
VARIANT ?=
ifneq ($(VARIANT),)
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT=$(VARIANT): the variants are $(VARIANTS))
endif
ifeq ($(origin GRADE),command line)
ifneq ($(GRADE),130)
$(error VARIANT=$(VARIANT) is a variant of the 130 MHz grade, not of GRADE=$(GRADE))
endif
endif
override GRADE := 130
endif
GRADE ?= 115
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE): the grades are $(GRADES))
endif
# core_clk period of each grade in ns, which the constraints read as CORE_PERIOD and derive every
# period-bound figure from
CORE_PERIOD_115 := 8.695
CORE_PERIOD_130 := 7.692
CORE_PERIOD := $(CORE_PERIOD_$(GRADE))
export CORE_PERIOD
variant_name := $(subst .,_,$(VARIANT))
BUILD := $(if $(VARIANT),build/release_$(variant_name),$(if $(filter 115,$(GRADE)),build,build/grade_$(GRADE)))

include eco/patch.mk
include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk
include tools/units.mk
include flow/common.mk
include flow/canceller.mk
include flow/channelizer.mk
# Settings that a grade changes
ifneq ($(GRADE),115)
include flow/grade_$(GRADE).mk
endif
ifneq ($(VARIANT),)
include flow/release_$(variant_name).mk
endif
include checks/checks.mk

LEVELS := canceller channelizer

.DELETE_ON_ERROR:
STAGES := synth floorplan scan pdn global_place stitch detail_place place pictures
.PHONY: FORCE clean canceller-abstract $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES)))

# A stage reruns when the content of its inputs or settings changes, not their dates. Its stamp holds
# the hash of them all and is written anew only when that hash changes.
# $(1) stamp file, $(2) input files, $(3) settings
define write_stamp
	$(shell mkdir -p $(dir $(1)))$(file >$(1).settings,$(3))
	@sha256sum $(2) $(1).settings | sed 's, .*/, ,' | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Scripts that a stage's settings name (NAME=flow/x.tcl), whose content its stamp must hold too
setting_scripts = $(foreach setting,$(1),$(filter %.tcl,$(lastword $(subst =, ,$(setting)))))

# Source files named by a file list
list_files = $(filter-out +% -%,$(shell sed -e 's,//.*,,' -e 's,\#.*,,' $(1)))

# Environment of every step of a level
level_env = \
  DESIGN=$(1) \
  CORE_PERIOD=$(CORE_PERIOD) \
  THREADS=$(THREADS) \
  TECH_LEF=$(TECH_LEF) \
  CELL_LEF=$(CELL_LEF) \
  CELL_LIB=$(CELL_LIB) \
  MACRO_LEFS='$(call sram_lef,$($(1)_MACROS)) $($(1)_BLOCK_LEFS)' \
  MACRO_LIBS='$(call sram_lib,$($(1)_MACROS)) $($(1)_BLOCK_LIBS)' \
  SDC=$($(1)_SDC) \
  SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
  RC_FILE=$(RC_FILE) \
  EXTRACTION_RULES=$(EXTRACTION_RULES) \
  REPORTS=$(BUILD)/$(1)/reports \
  $(common_settings)

# Synthesis
define synth_rules
$(BUILD)/$(1)/1_synth.stamp: $$($(1)_BLOCK_LIBS) FORCE
	$$(call write_stamp,$$@,$$($(1)_RTL_LIST) $$(call list_files,$$($(1)_RTL_LIST)) $$($(1)_SDC) $$($(1)_BLOCK_LIBS) $(SYNTH_SCRIPT) tools/tools.mk,$$(call level_env,$(1)) $$($(1)_BLACKBOXES))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "$(1) synthesis: $(SYNTH), log in $(BUILD)/$(1)/synth/synth.log"
	@env $$(call level_env,$(1)) OUT_DIR=$(BUILD)/$(1)/synth RTL_LIST=$$($(1)_RTL_LIST) BLACKBOXES='$$($(1)_BLACKBOXES)' \
	  $$(RUN_SYNTH) > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@if grep -E '$(SYNTH_LOG_ERRORS)' $(BUILD)/$(1)/synth/synth.log; then echo "$(1) synthesis: a constraint line was not taken"; exit 1; fi
	@cp $(BUILD)/$(1)/synth/$(1).v $$@
	@grep -E 'FLOW-040|Warning|ERROR' $(BUILD)/$(1)/synth/synth.log || true

$(1)-synth: $(BUILD)/$(1)/1_synth.v
endef

# Layout stages: each reads the checkpoint before it and writes its own, with a DEF beside it.
# $(1) level, $(2) stage, $(3) checkpoint read, $(4) checkpoint written, $(5) scripts
define layout_stage
$(BUILD)/$(1)/$(4).stamp: $(BUILD)/$(1)/$(3) $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/$(3) $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS) $(5) $$(call setting_scripts,$$($(1)_$(2))) flow/load.tcl $$($(1)_SDC) tools/tools.mk,$$(call level_env,$(1)) $$($(1)_$(2)))

$(BUILD)/$(1)/$(4).odb: $(BUILD)/$(1)/$(4).stamp
	@echo "$(1) $(2): $(PNR) on $(BUILD)/$(1)/$(3), log in $(BUILD)/$(1)/$(4).log"
	@env $$(call level_env,$(1)) $$($(1)_$(2)) IN=$(BUILD)/$(1)/$(3) OUT=$$@ \
	  $$(RUN_PNR) -log $(BUILD)/$(1)/$(4).log $(firstword $(5)) > /dev/null || { tail -20 $(BUILD)/$(1)/$(4).log; rm -f $$@; exit 1; }
	@if grep -E 'WARNING STA-[0-9]+\] .*(not found|does nothing)' $(BUILD)/$(1)/$(4).log; then \
	  echo "$(1) $(2): a constraint matches nothing"; rm -f $$@; exit 1; fi

$(1)-$(2): $(BUILD)/$(1)/$(4).odb
endef

# Views of a partition for the top: LEF abstract and Liberty at each corner, each corner in a
# session of its own, from constraints without the driving cell. They come from the final layout
# and its parasitics; LEVEL_ABSTRACT_SOURCE=7_detail_place gives early views from the placement.
ABSTRACT_CORNERS := slow typ fast

define abstract_rules
$(1)_ABSTRACT_SOURCE ?= final

$(BUILD)/$(1)/abstract/model.sdc: $$($(1)_SDC)
	@mkdir -p $$(dir $$@)
	grep -v '^[[:space:]]*set_driving_cell' $$< > $$@

$(BUILD)/$(1)/abstract.stamp: $(BUILD)/$(1)/$$($(1)_ABSTRACT_SOURCE).odb $(BUILD)/$(1)/abstract/model.sdc \
  $$(if $$(filter final,$$($(1)_ABSTRACT_SOURCE)),$(foreach corner,$(ABSTRACT_CORNERS),$(BUILD)/$(1)/final_$(corner).spef)) FORCE
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) flow/abstract.tcl flow/load.tcl tools/tools.mk,$$(call level_env,$(1)) $$($(1)_ABSTRACT_SOURCE))

$(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,$(ABSTRACT_CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(corner).lib) &: $(BUILD)/$(1)/abstract.stamp
	@$$(foreach corner,$(ABSTRACT_CORNERS),echo "$(1) $$(corner) view: $(PNR), log in $(BUILD)/$(1)/abstract/$$(corner).log" && \
	  env $$(call level_env,$(1)) SDC=$(BUILD)/$(1)/abstract/model.sdc IN=$(BUILD)/$(1)/$$($(1)_ABSTRACT_SOURCE).odb CORNER=$$(corner) \
	  CELL_LIB=$$(call corner_cell_lib,$$(corner)) MACRO_LIBS='$$(call corner_sram_libs,$$($(1)_MACROS),$$(corner))' \
	  SPEF=$$(if $$(filter final,$$($(1)_ABSTRACT_SOURCE)),$(BUILD)/$(1)/final_$$(corner).spef) \
	  ABSTRACT_LEF=$$(if $$(filter slow,$$(corner)),$(BUILD)/$(1)/abstract/$(1).lef) ABSTRACT_LIB=$(BUILD)/$(1)/abstract/$(1)_$$(corner).lib \
	  $$(RUN_PNR) -log $(BUILD)/$(1)/abstract/$$(corner).log flow/abstract.tcl > /dev/null || { tail -20 $(BUILD)/$(1)/abstract/$$(corner).log; exit 1; };)

$(1)-abstract: $(BUILD)/$(1)/abstract/$(1).lef
endef

define level_rules
$(call synth_rules,$(1))
$(call layout_stage,$(1),floorplan,1_synth.v,2_floorplan,flow/floorplan.tcl flow/$(1)_plan.tcl)
$(call layout_stage,$(1),scan,2_floorplan.odb,3_scan,flow/scan_swap.tcl)
$(call layout_stage,$(1),pdn,3_scan.odb,4_pdn,flow/pdn.tcl $(wildcard flow/$(1)_pdn.tcl))
$(call layout_stage,$(1),global_place,4_pdn.odb,5_global_place,flow/global_place.tcl flow/stage_check.tcl)
$(call layout_stage,$(1),stitch,5_global_place.odb,6_stitch,flow/scan_stitch.tcl)
$(call layout_stage,$(1),detail_place,6_stitch.odb,7_detail_place,flow/detail_place.tcl flow/stage_check.tcl)

$(1)-place: $(1)-detail_place

$(BUILD)/$(1)/reports/%.png: $(BUILD)/$(1)/%.def flow/picture.tcl
	@echo "$(1) picture of $$*"
	@env $$(call level_env,$(1)) $$(picture_settings) IN=$$< OUT=$$@ $$(RUN_PICTURE) flow/picture.tcl > $(BUILD)/$(1)/reports/$$*.picture.log 2>&1

$(1)-pictures: $(foreach stage,2_floorplan 4_pdn 7_detail_place,$(BUILD)/$(1)/reports/$(stage).png)
endef

# Back end of a level: spare cells, clock tree, decap, routing and fill
BACKEND_STAGES := spares clock_tree decap global_route detail_route route_repair fill route final checks
.PHONY: $(foreach level,$(LEVELS),$(addprefix $(level)-,$(BACKEND_STAGES)))

# A partition's view of another corner, named after the slow one
block_lib_corner = $(subst _slow.lib,_$(2).lib,$(1))

# Checks of a final layout, unless the level names its own
FINAL_CHECKS := clock-slow clock-fast utilization decap spare_cells scan

# Final timing of one mode at one corner. $(1) level, $(2) mode, $(3) corner
define timing_rule
$(BUILD)/$(1)/reports/final_$(2)_$(3).summary.txt: $(BUILD)/$(1)/final_$(3).spef flow/timing.tcl constraints/$(1)_$(2).sdc
	@echo "$(1) timing of $(2) at $(3): openroad, log in $(BUILD)/$(1)/reports/final_$(2)_$(3).log"
	@env $$(call level_env,$(1)) CELL_LIB=$$(call corner_cell_lib,$(3)) \
	  MACRO_LIBS='$$(call corner_sram_libs,$$($(1)_MACROS),$(3)) $$(call block_lib_corner,$$($(1)_BLOCK_LIBS),$(3))' \
	  SDC=constraints/$(1)_$(2).sdc MODE=$(2) CORNER=$(3) IN=$(BUILD)/$(1)/final.def SPEF=$$< \
	  $$(RUN_TIMER) -log $(BUILD)/$(1)/reports/final_$(2)_$(3).log flow/timing.tcl > /dev/null || { tail -20 $(BUILD)/$(1)/reports/final_$(2)_$(3).log; exit 1; }
endef

define backend_rules
$(call layout_stage,$(1),spares,7_detail_place.odb,8_spares,flow/spare_cells.tcl)
$(call layout_stage,$(1),clock_tree,8_spares.odb,9_clock_tree,flow/clock_tree.tcl)
$(call layout_stage,$(1),decap,9_clock_tree.odb,10_decap,flow/decap.tcl)
$(call layout_stage,$(1),global_route,10_decap.odb,11_global_route,flow/global_route.tcl)
$(call layout_stage,$(1),detail_route,11_global_route.odb,12_detail_route,flow/detail_route.tcl)
$(call layout_stage,$(1),route_repair,12_detail_route.odb,12_route_repair,flow/route_repair.tcl)
$(call layout_stage,$(1),fill,12_route_repair.odb,13_fill,flow/fill_cells.tcl)
$(call layout_stage,$(1),final,13_fill.odb,final,flow/final.tcl)

$(1)-route: $(1)-fill

# Parasitics of the final layout, extracted from its DEF as sign-off does, and scaled for each corner
$(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb flow/parasitics.tcl
	@echo "$(1) parasitics: openroad on $(BUILD)/$(1)/final.def, log in $(BUILD)/$(1)/parasitics.log"
	@env $$(call level_env,$(1)) EXTRACTION_RULES=$(EXTRACTION_RULES) IN=$(BUILD)/$(1)/final.def OUT=$$@ \
	  $$(RUN_TIMER) -log $(BUILD)/$(1)/parasitics.log flow/parasitics.tcl > /dev/null || { tail -20 $(BUILD)/$(1)/parasitics.log; exit 1; }

$(BUILD)/$(1)/final_%.spef: $(BUILD)/$(1)/final.spef
	@grep -q '^\*C_UNIT 1 PF' $$< || { echo "$$<: no capacitance unit of 1 PF to scale"; exit 1; }
	@sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $$(RC_SCALE_$$*) PF/' $$< > $$@

# Timing of each mode at each corner in a session of its own, on the SDC and propagated clocks
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call timing_rule,$(1),$(mode),$(corner)))))

$(1)-timing: $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD)/$(1)/reports/final_$(mode)_$(corner).summary.txt))
	@cat $$^

# GDS: the DEF with the kit's cell and SRAM layouts and the partitions' own, then density fill
# drawn apart and added
$(1)_gds_env = DESIGN=$(1) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS='$$(call sram_lef,$$($(1)_MACROS)) $$($(1)_BLOCK_LEFS)' \
  CELL_GDS=$(CELL_GDS) MACRO_GDS='$$(call sram_gds,$$($(1)_MACROS))' BLOCK_GDS='$$($(1)_BLOCK_GDS)' LAYER_MAP=$(LAYER_MAP) IN=$(BUILD)/$(1)/final.def

$(BUILD)/$(1)/gds/unfilled.gds: $(BUILD)/$(1)/final.odb $$($(1)_BLOCK_GDS) flow/gds_merge.py
	@mkdir -p $$(dir $$@)
	@echo "$(1) GDS merge: KLayout, log in $(BUILD)/$(1)/gds/merge.log"
	@env $$($(1)_gds_env) OUT=$$@ $$(RUN_GDS) flow/gds_merge.py > $(BUILD)/$(1)/gds/merge.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds/merge.log; exit 1; }

$(BUILD)/$(1)/gds/fill.gds: $(BUILD)/$(1)/gds/unfilled.gds flow/metal_fill.drc
	@echo "$(1) density fill: KLayout, log in $(BUILD)/$(1)/gds/fill.log"
	@$$(RUN_FILL) -r flow/metal_fill.drc -rd input=$$< -rd top_cell=$(1) -rd output=$$@ -rd threads=$(THREADS) \
	  -rd macros='{$$(subst $$(space),$$(comma),$$(strip $$($(1)_MACROS) $$($(1)_BLACKBOXES)))}' $$($(1)_metal_fill) > $(BUILD)/$(1)/gds/fill.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds/fill.log; exit 1; }

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds/fill.gds flow/gds_merge.py
	@echo "$(1) filled GDS: KLayout, log in $(BUILD)/$(1)/gds/final.log"
	@env $$($(1)_gds_env) FILL=$$< OUT=$$@ $$(RUN_GDS) flow/gds_merge.py > $(BUILD)/$(1)/gds/final.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds/final.log; exit 1; }

$(1)-gds: $(BUILD)/$(1)/final.gds

.SECONDARY: $(foreach corner,slow typ fast,$(BUILD)/$(1)/final_$(corner).spef)

# Checks of the final layout: each prints its figure and fails when the target is missed
$(1)_check_env = $$(call level_env,$(1)) $$($(1)_checks) IN=$(BUILD)/$(1)/final.def

$(1)-check-clock-%: $(BUILD)/$(1)/final_%.spef
	@echo "$(1) clock tree at $$*, log in $(BUILD)/$(1)/reports/check_clock_$$*.log"
	@env $$($(1)_check_env) CORNER=$$* SPEF=$$< CELL_LIB=$$(call corner_cell_lib,$$*) \
	  MACRO_LIBS='$$(call corner_sram_libs,$$($(1)_MACROS),$$*) $$(call block_lib_corner,$$($(1)_BLOCK_LIBS),$$*)' \
	  $$(RUN_TIMER) checks/clock_tree.tcl > $(BUILD)/$(1)/reports/check_clock_$$*.log 2>&1; \
	  status=$$$$?; grep -E '^(FIGURE|PASS|FAIL)|Error' $(BUILD)/$(1)/reports/check_clock_$$*.log; exit $$$$status

$(foreach check,utilization decap spare_cells,
$(1)-check-$(check): $(BUILD)/$(1)/final.odb
	@echo "$(1) $(check), log in $(BUILD)/$(1)/reports/check_$(check).log"
	@env $$($(1)_check_env) $$(RUN_TIMER) checks/$(check).tcl > $(BUILD)/$(1)/reports/check_$(check).log 2>&1; \
	  status=$$$$?; grep -E '^(FIGURE|PASS|FAIL)|Error' $(BUILD)/$(1)/reports/check_$(check).log; exit $$$$status
)

$(1)-check-scan: $(BUILD)/$(1)/final.odb
	@echo "$(1) scan chains"
	@env $$($(1)_check_env) NETLIST=$(BUILD)/$(1)/final.v $$(RUN_GDS) checks/scan_chains.py

$(1)-checks: $$(addprefix $(1)-check-,$$(or $$($(1)_CHECKS),$(FINAL_CHECKS)))

$(1)-final: $(1)-gds $(1)-timing $(1)-checks $(BUILD)/$(1)/pin_order.csv
endef

space := $(subst ,, )
comma := ,

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))
$(eval $(call abstract_rules,canceller))
canceller-final: canceller-abstract

# Supply taps of the top for the sign-off's power sources, and its drop when fed only there
$(BUILD)/channelizer/reports/power_taps.toml: $(BUILD)/channelizer/final.odb flow/power_taps.tcl
	@echo "channelizer supply taps: openroad, in $@"
	@env $(call level_env,channelizer) $(channelizer_taps) IN=$(BUILD)/channelizer/final.def OUT=$@ \
	  $(RUN_TIMER) flow/power_taps.tcl > $(BUILD)/channelizer/reports/power_taps.log 2>&1 || { tail -20 $(BUILD)/channelizer/reports/power_taps.log; exit 1; }

channelizer-check-ir: $(BUILD)/channelizer/reports/power_taps.toml flow/ir_drop.tcl
	@echo "channelizer static drop at the taps, log in $(BUILD)/channelizer/reports/ir_drop.log"
	@env $(call level_env,channelizer) $(channelizer_ir) CORNERS= CELL_LIB=$(CELL_LIB_TYP) \
	  MACRO_LIBS='$(call sram_lib_typ,$(channelizer_MACROS)) $(call block_lib_corner,$(channelizer_BLOCK_LIBS),typ)' \
	  IN=$(BUILD)/channelizer/final.odb TAPS=$< OUT=$(BUILD)/channelizer/reports/ir_drop.txt \
	  $(RUN_PNR) -log $(BUILD)/channelizer/reports/ir_drop.log flow/ir_drop.tcl > /dev/null; \
	  status=$$?; grep -E '^(FIGURE|PASS|FAIL)|Error' $(BUILD)/channelizer/reports/ir_drop.log; exit $$status

# The same drop check on the database of an earlier stage (STAGE, such as 11_global_route), to judge
# a grid change before routing, and the grid's decks split by layer (checks/ir_parts.py), with the
# drop map of VDD drawn over the floorplan (or into IR_PICTURE). Reports go to
# $(BUILD)/channelizer/reports/ir_STAGE/.
STAGE ?= final
IR_MAP_MAX_MV ?= 14
ir_stage_dir = $(BUILD)/channelizer/reports/ir_$(STAGE)
ir_stage_env = $(call level_env,channelizer) $(channelizer_ir) CORNERS= CELL_LIB=$(CELL_LIB_TYP) \
  MACRO_LIBS='$(call sram_lib_typ,$(channelizer_MACROS)) $(call block_lib_corner,$(channelizer_BLOCK_LIBS),typ)' \
  IN=$(BUILD)/channelizer/$(STAGE).odb TAPS=$(ir_stage_dir)/power_taps.toml REPORTS=$(ir_stage_dir)

.PHONY: channelizer-ir-stage channelizer-ir-parts
channelizer-ir-stage:
	@mkdir -p $(ir_stage_dir)
	@env $(call level_env,channelizer) $(channelizer_taps) IN=$(BUILD)/channelizer/$(STAGE).def OUT=$(ir_stage_dir)/power_taps.toml \
	  $(RUN_TIMER) flow/power_taps.tcl > $(ir_stage_dir)/power_taps.log 2>&1 || { tail -20 $(ir_stage_dir)/power_taps.log; exit 1; }
	@echo "channelizer static drop at the taps on $(STAGE), log in $(ir_stage_dir)/ir_drop.log"
	@env $(ir_stage_env) OUT=$(ir_stage_dir)/ir_drop.txt \
	  $(RUN_PNR) -log $(ir_stage_dir)/ir_drop.log flow/ir_drop.tcl > /dev/null; \
	  status=$$?; grep -E '^(FIGURE|PASS|FAIL)|Error' $(ir_stage_dir)/ir_drop.log; exit $$status

channelizer-ir-parts:
	@test -s $(ir_stage_dir)/ir_drop.txt || { echo "no drop check on $(STAGE) in $(ir_stage_dir): run make channelizer-ir-stage first"; exit 1; }
	@env $(ir_stage_env) DECK_DIR=$(ir_stage_dir) $(RUN_PNR) -log $(ir_stage_dir)/ir_deck.log flow/ir_deck.tcl > /dev/null \
	  || { tail -20 $(ir_stage_dir)/ir_deck.log; exit 1; }
	@status=0; for net in VDD VSS; do \
	  drop=$$(sed -n "s/^FIGURE ir_drop_$${net}_pct [^ ]* (\([0-9.]*\) mV.*/\1/p" $(ir_stage_dir)/ir_drop.txt); \
	  python3 checks/ir_parts.py $(ir_stage_dir)/$$net.sp --check-drop-mv "$$drop" --map $(ir_stage_dir)/map_$$net.csv \
	    > $(ir_stage_dir)/parts_$$net.txt || status=1; cat $(ir_stage_dir)/parts_$$net.txt; done; \
	python3 flow/ir_picture.py --map $(ir_stage_dir)/map_VDD.csv --def $(BUILD)/channelizer/$(STAGE).def \
	  --lefs $(call sram_lef,$(channelizer_MACROS)) $(channelizer_BLOCK_LEFS) --out $(or $(IR_PICTURE),$(ir_stage_dir)/drop_VDD.png) --max-mv $(IR_MAP_MAX_MV) \
	  --taps $(ir_stage_dir)/power_taps_VDD.vsrc --title "VDD drop, $(BUILD)/channelizer/$(STAGE)" || status=1; exit $$status
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# Floorplan pictures in doc/images, drawn from an existing layout, with _130 in the names of the
# 130 MHz grade's. $(1) level, $(2) picture, $(3) stage whose DEF is drawn, $(4) size and area
picture_grade := $(if $(VARIANT),_$(variant_name),$(if $(filter 115,$(GRADE)),,_$(GRADE)))
define doc_picture
doc/images/$(1)$(picture_grade)_$(2).png: $(BUILD)/$(1)/$(3).def flow/picture.tcl
	@mkdir -p $(BUILD)/$(1)/reports
	@echo "$(1) picture $$@ of $$<, log in $(BUILD)/$(1)/reports/doc_$(2).picture.log"
	@env $$(call level_env,$(1)) $$(floorplan_picture_settings) $$($(1)_picture_groups) $(4) IN=$$< OUT=$$@ \
	  $$(RUN_PICTURE) flow/picture.tcl > $(BUILD)/$(1)/reports/doc_$(2).picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/reports/doc_$(2).picture.log; exit 1; }

DOC_PICTURES += doc/images/$(1)$(picture_grade)_$(2).png
endef

$(eval $(call doc_picture,canceller,final,final,PICTURE_WIDTH=2000))
$(eval $(call doc_picture,canceller,placed,7_detail_place,PICTURE_WIDTH=2000))
$(eval $(call doc_picture,channelizer,final,final,PICTURE_WIDTH=2000))
$(eval $(call doc_picture,channelizer,placed,7_detail_place,PICTURE_WIDTH=2000))
$(eval $(call doc_picture,channelizer,small,final,PICTURE_WIDTH=1000))
$(eval $(call doc_picture,channelizer,strip,final,PICTURE_NETS='Power Ground' PICTURE_BELOW=canceller PICTURE_RESOLUTION=1 PICTURE_LABEL_SIZE=16))

.PHONY: doc-pictures
doc-pictures: $(DOC_PICTURES)

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# Release 1.1 on the released layouts
include flow/eco.mk

# Power of a stage at the workload
include flow/power.mk
