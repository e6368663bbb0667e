# The project's own checks of a placed or finished level

PLAN_LEFS = $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$($(1)_MACROS)) $($(1)_BLOCK_LEFS)
RUN_CHECK = openroad -no_init -no_splash -exit

# Floorplan and scan targets on the placed database and the flow's settings
define plan_check_rule
$(1)-plan-check: $(BUILD)/$(1)/7_detail_place.odb
	@env LEVEL=$(1) DEF=$(BUILD)/$(1)/7_detail_place.def LEFS='$$(call PLAN_LEFS,$(1))' \
	  SETTINGS='flow/common.mk flow/$(1).mk' PARTITION_CHAIN=$$$$(grep -o "lengths [0-9 ]*" $(BUILD)/canceller/reports/plan_check.log 2>/dev/null | tr " " "\n" | sort -n | tail -1) \
	  $$(RUN_CHECK) checks/plan_check.tcl > $(BUILD)/$(1)/reports/plan_check.log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL|plan_check)|Error' $(BUILD)/$(1)/reports/plan_check.log; exit $$$$status
endef

.PHONY: canceller-plan-check channelizer-plan-check
$(foreach level,canceller channelizer,$(eval $(call plan_check_rule,$(level))))

# The checks of every landing
.PHONY: ci
ci:
	@checks/ci.sh

# Checks of netlists by simulation and of the top's flat timing. Their logs and tables go to
# build/owncheck; each prints its figures and fails on a miss.
OWN := $(BUILD)/owncheck

# A level's final netlist, or until it is routed one written from its placed DEF
check_netlist = $(if $(wildcard $(BUILD)/$(1)/final.v),$(BUILD)/$(1)/final.v,$(OWN)/$(1)/placed.v)
canceller_check_netlists = $(call check_netlist,canceller)
channelizer_check_netlists = $(call check_netlist,channelizer) $(BUILD)/canceller/final.v

$(OWN)/%/placed.v: $(BUILD)/%/7_detail_place.def checks/placed_netlist.tcl
	@mkdir -p $(dir $@)
	@echo "$* netlist from $<, log in $(OWN)/$*/placed_netlist.log"
	@env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS='$(call sram_lef,$($*_MACROS)) $($*_BLOCK_LEFS)' IN=$< OUT=$@ \
	  $(RUN_CHECK) checks/placed_netlist.tcl > $(OWN)/$*/placed_netlist.log 2>&1 || { tail -20 $(OWN)/$*/placed_netlist.log; rm -f $@; exit 1; }

# Scan shift through every chain, traced from the netlist first
SCAN_SIM_FLOPS := sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
SCAN_SIM_THROUGH := sg13g2_buf_*:A sg13g2_dlygate*:A sg13g2_inv_*:A sg13g2_dllrq_*:D
# Flops of every reset synchronizer, which the shifted pattern must cross
RESET_SYNC_FLOPS := *reset*.stage$$* *reset*.synced$$* *reset_sync.sample_n$$* *reset_sync.quiet_q$$* *reset_sync.held_n$$*
canceller_CHAIN_LENGTHS := 388/389 388/389 388/389 388/389
channelizer_CHAIN_LENGTHS := $(foreach chain,$(shell seq 16),388/389) $(foreach chain,$(shell seq 10),367/368)
# +test_mode=0 shifts with the reset bypass off, which must fail
SCAN_SIM_PLUSARGS ?=

define scan_sim_rule
.PHONY: $(1)-scan-sim
$(1)-scan-sim: $$($(1)_check_netlists) checks/scan_trace.py tests/scan_shift_driver.sv tests/$(1)_scan_tb.sv
	@mkdir -p $(OWN)/$(1)
	@rm -f $(OWN)/$(1)/chains.hex
	@echo "$(1) scan chains of $$($(1)_check_netlists), log in $(OWN)/$(1)/scan_trace.log"
	@python3 checks/scan_trace.py --top $(1) --flops '$(SCAN_SIM_FLOPS)' --through '$(SCAN_SIM_THROUGH)' \
	  --synchronizers '$$(RESET_SYNC_FLOPS)' --expect '$$($(1)_CHAIN_LENGTHS)' --out $(OWN)/$(1)/chains.hex \
	  $$($(1)_check_netlists) > $(OWN)/$(1)/scan_trace.log 2>&1; \
	  traced=$$$$?; grep -E '^(FIGURE|FAIL|PASS)|Error' $(OWN)/$(1)/scan_trace.log; \
	  test -s $(OWN)/$(1)/chains.hex || exit 1; \
	  echo "$(1) scan shift, log in $(OWN)/$(1)/scan_sim.log"; \
	  $$(call sim_netlist,$$($(1)_check_netlists) tests/scan_shift_driver.sv tests/$(1)_scan_tb.sv,$(1)_scan_tb,+chains=$(OWN)/$(1)/chains.hex $$(SCAN_SIM_PLUSARGS)) \
	    > $(OWN)/$(1)/scan_sim.log 2>&1; \
	  shifted=$$$$?; grep -E '^(FIGURE|SCAN SHIFT)|ERROR' $(OWN)/$(1)/scan_sim.log; \
	  test $$$$traced -eq 0 && test $$$$shifted -eq 0 && grep -q '^SCAN SHIFT PASS' $(OWN)/$(1)/scan_sim.log
endef

# Control outputs from an unknown start, on the RTL and on the netlist
define x_sim_rule
.PHONY: $(1)-x-sim $(1)-x-sim-rtl $(1)-x-sim-netlist
$(1)-x-sim: $(1)-x-sim-rtl $(1)-x-sim-netlist

$(1)-x-sim-rtl: tests/x_watch.sv tests/$(1)_x_tb.sv
	@mkdir -p $(OWN)/$(1)
	@echo "$(1) RTL from X, log in $(OWN)/$(1)/x_rtl.log"
	@$$(call sim_rtl,$(1),tests/x_watch.sv tests/$(1)_x_tb.sv,$(1)_x_tb) +period_ns=$(CORE_PERIOD) > $(OWN)/$(1)/x_rtl.log 2>&1; \
	  status=$$$$?; grep -E '^(FIGURE|X CHECK|read of)|unknown of|ERROR' $(OWN)/$(1)/x_rtl.log; \
	  test $$$$status -eq 0 && grep -q '^X CHECK PASS' $(OWN)/$(1)/x_rtl.log

$(1)-x-sim-netlist: $$($(1)_check_netlists) tests/x_watch.sv tests/$(1)_x_tb.sv
	@mkdir -p $(OWN)/$(1)
	@echo "$(1) netlist $$(firstword $$($(1)_check_netlists)) from X, log in $(OWN)/$(1)/x_netlist.log"
	@$$(call sim_netlist,$$($(1)_check_netlists) tests/x_watch.sv tests/$(1)_x_tb.sv,$(1)_x_tb,+period_ns=$(CORE_PERIOD)) > $(OWN)/$(1)/x_netlist.log 2>&1; \
	  status=$$$$?; grep -E '^(FIGURE|X CHECK|read of)|unknown of|ERROR' $(OWN)/$(1)/x_netlist.log; \
	  test $$$$status -eq 0 && grep -q '^X CHECK PASS' $(OWN)/$(1)/x_netlist.log
endef

$(foreach level,canceller channelizer,$(eval $(call scan_sim_rule,$(level)))$(eval $(call x_sim_rule,$(level))))

# Flat timing of the top with the partitions as their netlists and parasitics. Until the top is
# routed, or with FLAT_SOURCE=placed, it runs on the placement with estimated parasitics and ideal
# clocks, and fails.
FLAT_DIR := $(OWN)/flat
FLAT_MACROS := $(sort $(canceller_MACROS) $(channelizer_MACROS))
FLAT_SOURCE ?= $(if $(wildcard $(BUILD)/channelizer/final.v),final,placed)
flat_routed = $(filter final,$(FLAT_SOURCE))
FLAT_TOP_NETLIST ?= $(BUILD)/channelizer/final.v
flat_top_netlist = $(if $(flat_routed),$(FLAT_TOP_NETLIST),$(OWN)/channelizer/placed.v)
# Parasitics by corner, from the flow unless FLAT_TOP_PARASITICS or FLAT_PARTITION_PARASITICS names
# another folder, such as a copy of a layout that is being rebuilt (with FLAT_TOP_NETLIST)
FLAT_TOP_PARASITICS ?= $(BUILD)/channelizer
FLAT_PARTITION_PARASITICS ?= $(BUILD)/canceller
flat_top_spef = $(if $(flat_routed),$(FLAT_TOP_PARASITICS)/final_$(1).spef,$(OWN)/channelizer/estimated_$(1).spef)
RUN_FLAT = sta -no_init -no_splash -exit -threads 1

$(OWN)/channelizer/estimated.spef: $(BUILD)/channelizer/7_detail_place.def checks/estimate_parasitics.tcl
	@mkdir -p $(dir $@)
	@echo "channelizer parasitics estimated from $<, log in $(OWN)/channelizer/estimate.log"
	@env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS='$(call sram_lef,$(channelizer_MACROS)) $(channelizer_BLOCK_LEFS)' \
	  CELL_LIB=$(CELL_LIB) MACRO_LIBS='$(call sram_lib,$(channelizer_MACROS)) $(channelizer_BLOCK_LIBS)' \
	  SDC=$(channelizer_SDC) RC_FILE=$(RC_FILE) IN=$< OUT=$@ \
	  $(RUN_CHECK) -threads $(THREADS) checks/estimate_parasitics.tcl > $(OWN)/channelizer/estimate.log 2>&1 || { tail -20 $(OWN)/channelizer/estimate.log; rm -f $@; exit 1; }

$(OWN)/channelizer/estimated_%.spef: $(OWN)/channelizer/estimated.spef
	@grep -q '^\*C_UNIT 1 PF' $< || { echo "$<: no capacitance unit of 1 PF to scale"; exit 1; }
	@sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(RC_SCALE_$*) PF/' $< > $@

# $(1) mode, $(2) corner
flat_env = DESIGN=channelizer PARTITION=canceller PARTITION_CLOCK_PIN=core_clk \
  CELL_LIB=$(call corner_cell_lib,$(2)) MACRO_LIBS='$(call corner_sram_libs,$(FLAT_MACROS),$(2))' \
  NETLISTS='$(BUILD)/canceller/final.v $(flat_top_netlist)' \
  TOP_SPEF=$(call flat_top_spef,$(2)) PARTITION_SPEF=$(FLAT_PARTITION_PARASITICS)/final_$(2).spef \
  TOP_TREE=$(if $(flat_routed),1,0) SDC=constraints/channelizer_$(1).sdc MODE=$(1) CORNER=$(2) REPORTS=$(FLAT_DIR) \
  CLOCK_FIGURES=$(if $(filter func-slow,$(1)-$(2)),1,0) CLOCK=core_clk SCAN_DATA_PIN=SCD \
  INSERTION_LIMIT=5.1 PARTITION_INSERTION_LIMIT=2.7 SKEW_LIMIT=0.7 SHUT_CLOCK_SINKS='*spare_*_flop*' \
  PORT_GROUPS='bins {bin_*} channels {ch_*} registers {cr_*}'

FLAT_RUNS := func-slow func-fast shift-slow shift-fast

.PHONY: flat-timing
# The flow's netlists and parasitics are read as they stand, never made from here: the flow's
# stamps would rebuild a level whose settings are being changed.
flat_inputs = $(BUILD)/canceller/final.v $(flat_top_netlist) \
  $(foreach corner,slow fast,$(call flat_top_spef,$(corner)) $(FLAT_PARTITION_PARASITICS)/final_$(corner).spef)

flat-timing: checks/flat_timing.tcl $(if $(flat_routed),,$(OWN)/channelizer/placed.v $(foreach corner,slow fast,$(OWN)/channelizer/estimated_$(corner).spef))
	@for file in $(flat_inputs); do test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; done
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing on $(flat_top_netlist) and $(BUILD)/canceller/final.v, logs in $(FLAT_DIR)"
	@$(foreach run,$(FLAT_RUNS),env $(call flat_env,$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run)))) \
	  $(RUN_FLAT) checks/flat_timing.tcl > $(FLAT_DIR)/$(run).log 2>&1 & ) wait; \
	  status=0; for run in $(FLAT_RUNS); do \
	    grep -E '^(FIGURE|FAIL|PASS)|sinks:|inside|without parasitics|not measured|Error' $(FLAT_DIR)/$$run.log | sed "s/^/$$run: /"; \
	    grep -q '^PASS' $(FLAT_DIR)/$$run.log || status=1; done; exit $$status

# Pin order of a finished level
$(BUILD)/%/pin_order.csv: $(BUILD)/%/final.def checks/pin_order.tcl
	@env DEF=$< OUT=$@ LEFS='$(call PLAN_LEFS,$*)' $(RUN_CHECK) checks/pin_order.tcl > $(BUILD)/$*/reports/pin_order.log 2>&1 \
	  || { tail -5 $(BUILD)/$*/reports/pin_order.log; exit 1; }

# Hand-off views of both levels for the chip team, from the signed-off layouts as they stand in the
# build. The build's files are read, never made from here: their rules would rebuild a level whose
# flow has changed since. A level's views are written again when a hash of those files changes.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LEVELS := canceller channelizer
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
RUN_HANDOFF = $(RUN_CHECK) -threads $(THREADS)

# Levels whose LEF and Liberty views the flow writes for the level above; the others get theirs here
HANDOFF_FLOW_VIEWS := canceller
flow_views = $(addprefix $(BUILD)/$(1)/abstract/,$(1).lef model.sdc $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(corner).log))

handoff_sources = $(addprefix $(BUILD)/$(1)/,final.def final.odb final.gds final.v final.spef) \
  $(wildcard $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/final_$(corner).spef)) \
  $(if $(filter $(1),$(HANDOFF_FLOW_VIEWS)),$(call flow_views,$(1))) \
  $($(1)_BLOCK_LEFS) $(foreach corner,$(HANDOFF_CORNERS),$(call block_lib_corner,$($(1)_BLOCK_LIBS),$(corner))) $($(1)_BLOCK_GDS)

# A level's final layout in OpenROAD at one corner, with the hand-off's parasitics
handoff_load = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS='$(call sram_lef,$($(1)_MACROS)) $($(1)_BLOCK_LEFS)' \
  CELL_LIB=$(call corner_cell_lib,$(2)) MACRO_LIBS='$(call corner_sram_libs,$($(1)_MACROS),$(2)) $(call block_lib_corner,$($(1)_BLOCK_LIBS),$(2))' \
  IN=$(BUILD)/$(1)/final.def SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef

# Layers that the supply pins lie on, and those that the density fill covers (datatype 22)
supply_pin_layer = $(patsubst PDN_PIN_LAYERS=%,%,$(filter PDN_PIN_LAYERS=%,$($(1)_pdn)))
fill_layers = 1,8,10,30,50,67,126$(if $(findstring top_metal2=1,$($(1)_metal_fill)),$(comma)134)
gds_block = $(notdir $(patsubst %/final.gds,%,$(1)))

handoff_views = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v $(1)_supply.v $(1)_pins.csv \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc)))
handoff_checks = $(addprefix $(HANDOFF_WORK)/$(1)/,lef.checked lib.checked pins.checked \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sdc_$(mode)_$(corner).checked)))
# The commit that wrote each view, kept beside it; and the build that a view comes from, the flow's
# views by their own stage and all else by the final one
record_commit = mkdir -p $(HANDOFF_WORK)/commit && for view in $(1); do git describe --always --dirty > $(HANDOFF_WORK)/commit/$$(basename $$view); done
view_stamp = $(if $(and $(filter $(2),$(HANDOFF_FLOW_VIEWS)),$(filter %.lef %.lib,$(1))),$(BUILD)/$(2)/abstract.stamp,$(BUILD)/$(2)/final.stamp)

define handoff_rules
$(HANDOFF_WORK)/$(1)/sources.sha256: FORCE
	@mkdir -p $$(dir $$@) $(HANDOFF)/$(1)
	@for file in $$(call handoff_sources,$(1)); do test -s $$$$file || { echo "FAIL: $$$$file is missing"; exit 1; }; done
	@sha256sum $$(call handoff_sources,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) hand-off: build files read afresh"; fi

# GDS: one top cell, filled, with each partition placed as often as the DEF has it
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1)/sources.sha256 checks/handoff_gds.py
	@echo "$(1) GDS, log in $(HANDOFF_WORK)/$(1)/gds.log"
	@$$(RUN_GDS) checks/handoff_gds.py $(BUILD)/$(1)/final.gds --top $(1) --fill-layers $$(call fill_layers,$(1)) \
	  $$(foreach gds,$$($(1)_BLOCK_GDS),--block $$(call gds_block,$$(gds)):$$$$(grep -cE '^ +- [^ ]+ $$(call gds_block,$$(gds)) ' $(BUILD)/$(1)/final.def):$$(gds):$$(call fill_layers,$$(call gds_block,$$(gds)))) \
	  --copy $$@ --date $$$$(git log -1 --format=%ct) > $(HANDOFF_WORK)/$(1)/gds.log 2>&1; status=$$$$?; grep -E '^(PASS|FAIL)' $(HANDOFF_WORK)/$(1)/gds.log; \
	  test $$$$status -eq 0
	@$$(call record_commit,$$@)

# Parasitics of each corner, scaled from the extraction as the flow does; where the flow has
# written a corner's file, this must equal it
$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/$(1)/sources.sha256
	@grep -q '^\*C_UNIT 1 PF' $(BUILD)/$(1)/final.spef || { echo "FAIL: $(BUILD)/$(1)/final.spef has no capacitance unit of 1 PF to scale"; exit 1; }
	@sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $$(RC_SCALE_$$*) PF/' $(BUILD)/$(1)/final.spef > $$@
	@if test -f $(BUILD)/$(1)/final_$$*.spef; then cmp -s $(BUILD)/$(1)/final_$$*.spef $$@ \
	  || { echo "FAIL: $(BUILD)/$(1)/final_$$*.spef differs from $(BUILD)/$(1)/final.spef scaled by $$(RC_SCALE_$$*)"; rm $$@; exit 1; }; \
	  else echo "$(1) $$* parasitics: $(BUILD)/$(1)/final.spef scaled by $$(RC_SCALE_$$*), the flow wrote none"; fi
	@$$(call record_commit,$$@)

# Netlists written from the final DEF, without and with supply ports, fill cells left out; the one
# without supplies must connect every instance as the flow's own netlist does
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_supply.v &: $(HANDOFF_WORK)/$(1)/sources.sha256 checks/handoff_netlist.tcl checks/load_final.tcl checks/handoff_views.py
	@echo "$(1) netlists: openroad, log in $(HANDOFF_WORK)/$(1)/netlist.log"
	@env $$(call handoff_load,$(1),slow) $$($(1)_final) OUT=$(HANDOFF)/$(1)/$(1).v OUT_SUPPLY=$(HANDOFF)/$(1)/$(1)_supply.v \
	  $$(RUN_HANDOFF) checks/handoff_netlist.tcl > $(HANDOFF_WORK)/$(1)/netlist.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(1)/netlist.log; exit 1; }
	@python3 checks/handoff_views.py netlist --level $(1) --netlist $(HANDOFF)/$(1)/$(1).v --reference $(BUILD)/$(1)/final.v \
	  || { rm -f $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_supply.v; exit 1; }
	@$$(call record_commit,$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_supply.v)

$(HANDOFF_WORK)/$(1)/lef.checked: $(HANDOFF)/$(1)/$(1).lef checks/handoff_views.py
	@python3 checks/handoff_views.py lef --level $(1) --def $(BUILD)/$(1)/final.def --lef $$< --supply-layer $$(call supply_pin_layer,$(1))
	@touch $$@

# Pin order from the final DEF, which doc/pins must hold, and every port on its planned edge
$(HANDOFF)/$(1)/$(1)_pins.csv: $(HANDOFF_WORK)/$(1)/sources.sha256 checks/pin_order.tcl
	@env DEF=$(BUILD)/$(1)/final.def OUT=$$@ LEFS='$$(call PLAN_LEFS,$(1))' $$(RUN_HANDOFF) checks/pin_order.tcl > $(HANDOFF_WORK)/$(1)/pin_order.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)/pin_order.log; exit 1; }
	@$$(call record_commit,$$@)

$(HANDOFF_WORK)/$(1)/pins.checked: $(HANDOFF)/$(1)/$(1)_pins.csv doc/pins/$(1)_pins.csv checks/pin_edges.py flow/$(1)_plan.tcl
	@cmp -s doc/pins/$(1)_pins.csv $$< || { echo "FAIL: doc/pins/$(1)_pins.csv is not the pin order of $(BUILD)/$(1)/final.def"; exit 1; }
	@python3 checks/pin_edges.py --def $(BUILD)/$(1)/final.def --plan flow/$(1)_plan.tcl
	@touch $$@
endef

# LEF and Liberty of a level whose flow writes them: its own views, from constraints without a
# driving cell, each corner in a session of its own
define handoff_flow_views
$(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) &: $(HANDOFF_WORK)/$(1)/sources.sha256
	@cp $(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	@$$(call record_commit,$(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib))

$(HANDOFF_WORK)/$(1)/lib.checked: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) checks/handoff_views.py
	@! grep -n set_driving_cell $(BUILD)/$(1)/abstract/model.sdc || { echo "FAIL: the views of $(1) were written with a driving cell"; exit 1; }
	@grep -v '^[[:space:]]*set_driving_cell' $$($(1)_SDC) | cmp -s - $(BUILD)/$(1)/abstract/model.sdc \
	  || echo "NOTE: $(1)'s views were written from constraints other than $$($(1)_SDC) as it stands"
	@python3 checks/handoff_views.py lib --level $(1) --def $(BUILD)/$(1)/final.def \
	  $(foreach corner,$(HANDOFF_CORNERS),--view $(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).lib --log $(corner)=$(BUILD)/$(1)/abstract/$(corner).log)
	@touch $$@
endef

# LEF and Liberty of a level whose flow writes none, by the flow's abstract step: the LEF with the
# slow view, each corner in a session of its own, from the main mode without its driving cells
define handoff_made_views
$(HANDOFF_WORK)/$(1)/model.sdc: $$($(1)_SDC) $(HANDOFF_WORK)/$(1)/sources.sha256
	@grep -v '^[[:space:]]*set_driving_cell' $$< > $$@
	@! grep -n set_driving_cell $$@ || { echo "FAIL: $$@ still sets a driving cell"; rm $$@; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(1)_$(corner).lib $(if $(filter slow,$(corner)),$(HANDOFF)/$(1)/$(1).lef) &: $(HANDOFF_WORK)/$(1)/model.sdc $(HANDOFF)/$(1)/$(1)_$(corner).spef flow/abstract.tcl flow/load.tcl
	@echo "$(1) $(corner) view, log in $(HANDOFF_WORK)/$(1)/abstract_$(corner).log"
	@env $$(call level_env,$(1)) REPORTS=$(HANDOFF_WORK)/$(1) SDC=$(HANDOFF_WORK)/$(1)/model.sdc IN=$(BUILD)/$(1)/final.odb CORNER=$(corner) \
	  CELL_LIB=$$(call corner_cell_lib,$(corner)) MACRO_LIBS='$$(call corner_sram_libs,$$($(1)_MACROS),$(corner)) $$(call block_lib_corner,$$($(1)_BLOCK_LIBS),$(corner))' \
	  SPEF=$(HANDOFF)/$(1)/$(1)_$(corner).spef ABSTRACT_LEF=$(if $(filter slow,$(corner)),$(HANDOFF)/$(1)/$(1).lef) ABSTRACT_LIB=$(HANDOFF)/$(1)/$(1)_$(corner).lib \
	  $$(RUN_PNR) -log $(HANDOFF_WORK)/$(1)/abstract_$(corner).log flow/abstract.tcl > /dev/null || { tail -20 $(HANDOFF_WORK)/$(1)/abstract_$(corner).log; exit 1; }
	@$$(call record_commit,$(HANDOFF)/$(1)/$(1)_$(corner).lib $(if $(filter slow,$(corner)),$(HANDOFF)/$(1)/$(1).lef))
)

$(HANDOFF_WORK)/$(1)/lib.checked: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) checks/handoff_views.py
	@python3 checks/handoff_views.py lib --level $(1) --def $(BUILD)/$(1)/final.def \
	  $(foreach corner,$(HANDOFF_CORNERS),--view $(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).lib --log $(corner)=$(HANDOFF_WORK)/$(1)/abstract_$(corner).log)
	@touch $$@
endef

# SDC of one mode at one corner with the port budgets as numbers, and the check that reads it alone
# and holds its timing to the original's. $(1) level, $(2) mode, $(3) corner
define handoff_sdc_rules
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc $(HANDOFF)/$(1)/$(1)_$(3).spef checks/handoff_sdc.tcl checks/port_timing.tcl checks/load_final.tcl
	@echo "$(1) $(2) SDC at $(3): openroad, log in $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log"
	@env $$(call handoff_load,$(1),$(3)) SDC=constraints/$(1)_$(2).sdc MODE=$(2) CORNER=$(3) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	  OUT=$$@ REFERENCE=$(HANDOFF_WORK)/$(1)/$(2)_$(3).original \
	  $$(RUN_HANDOFF) checks/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log; rm -f $$@; exit 1; }
	@$$(call record_commit,$$@)

$(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).checked: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc checks/handoff_sdc_check.tcl
	@env $$(call handoff_load,$(1),$(3)) SDC=$$< REFERENCE=$(HANDOFF_WORK)/$(1)/$(2)_$(3).original OUT=$(HANDOFF_WORK)/$(1)/$(2)_$(3).handoff \
	  $$(RUN_HANDOFF) checks/handoff_sdc_check.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).check.log 2>&1; \
	  status=$$$$?; grep -E '^ |^(PASS|FAIL)' $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).check.log; test $$$$status -eq 0
	@touch $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))) \
  $(eval $(call $(if $(filter $(level),$(HANDOFF_FLOW_VIEWS)),handoff_flow_views,handoff_made_views),$(level))) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

# Each check seen to fail on a bad input: the partition's functional SDC with one output delay 10 ps
# off, and its DEF with one port moved to the opposite edge
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
$(HANDOFF_SELFTEST)/sdc.checked: $(HANDOFF)/canceller/canceller_func_slow.sdc checks/handoff_sdc_check.tcl checks/port_timing.tcl
	@mkdir -p $(dir $@)
	@awk '!done && /^set_output_delay .* -max /{ $$5 = sprintf("%.3f", $$5 + 0.010); done = 1 } 1' $< > $(HANDOFF_SELFTEST)/canceller_func_slow.sdc
	@! cmp -s $< $(HANDOFF_SELFTEST)/canceller_func_slow.sdc || { echo "FAIL: SDC self-test: no output delay to change in $<"; exit 1; }
	@echo "SDC self-test: $(HANDOFF_SELFTEST)/canceller_func_slow.sdc has its first -max output delay 10 ps later, and must fail"
	@env $(call handoff_load,canceller,slow) SDC=$(HANDOFF_SELFTEST)/canceller_func_slow.sdc REFERENCE=$(HANDOFF_WORK)/canceller/func_slow.original \
	  OUT=$(HANDOFF_SELFTEST)/func_slow $(RUN_HANDOFF) checks/handoff_sdc_check.tcl > $(HANDOFF_SELFTEST)/sdc.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(HANDOFF_SELFTEST)/sdc.log; \
	  if test $$status -eq 1 && grep -q 'differences from the original' $(HANDOFF_SELFTEST)/sdc.log; then echo "PASS SDC self-test: the check fails"; \
	  else echo "FAIL SDC self-test: the check did not fail on the changed delay"; exit 1; fi
	@touch $@

$(HANDOFF_SELFTEST)/pin_edges.checked: $(HANDOFF_WORK)/canceller/sources.sha256 checks/pin_edges.py flow/canceller_plan.tcl
	@mkdir -p $(dir $@)
	@python3 checks/pin_edges.py --def $(BUILD)/canceller/final.def --plan flow/canceller_plan.tcl --self-test 'scan_out[3]' --work $(HANDOFF_SELFTEST)
	@rm -f $(HANDOFF_SELFTEST)/moved_pin.def
	@touch $@

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)) $(call handoff_checks,$(level))) \
  $(HANDOFF_SELFTEST)/sdc.checked $(HANDOFF_SELFTEST)/pin_edges.checked
	@python3 checks/handoff_manifest.py --out $(HANDOFF)/manifest.txt --commits $(HANDOFF_WORK)/commit --root $(HANDOFF) \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach view,$(call handoff_views,$(level)),$(view)=$(call view_stamp,$(view),$(level))))
	@echo "views of both levels in $(HANDOFF), manifest in $(HANDOFF)/manifest.txt"

# Both levels rebuilt and signed off, with the project's own checks
.PHONY: signoff
signoff:
	@checks/signoff.sh

# Local cell density, congestion, timing and static drop of a routed stage, for comparing placements
SPREAD_STAGE ?= 11_global_route
define spread_rule
.PHONY: $(1)-spread
$(1)-spread: $(BUILD)/$(1)/$(SPREAD_STAGE).odb checks/placement_spread.tcl
	@env $$(call level_env,$(1)) TREE_BUILT=1 BIN=40 PARASITICS=-global_routing SUPPLY_VOLTAGE=1.08 IN=$$< \
	  $$(RUN_PNR) -log $(BUILD)/$(1)/reports/spread.log checks/placement_spread.tcl > /dev/null; \
	  status=$$$$?; grep -E '^(FIGURE|FAIL)|Error' $(BUILD)/$(1)/reports/spread.log; \
	  grep -A8 'Final congestion report' $(BUILD)/$(1)/$(SPREAD_STAGE).log; exit $$$$status
endef
$(foreach level,canceller channelizer,$(eval $(call spread_rule,$(level))))

# Hold at the fast corner as the flow's repair at global route estimated it, against the
# extraction of the final layout, endpoint by endpoint
define hold_correlation_rule
.PHONY: $(1)-hold-correlation
$(1)-hold-correlation: $(BUILD)/$(1)/11_global_route.odb $(BUILD)/$(1)/final_slow.spef $(BUILD)/$(1)/final_fast.spef checks/hold_correlation.tcl checks/hold_gap.py
	@mkdir -p $(OWN)/$(1)
	@for stage in global_route final; do \
	  env $$(call level_env,$(1)) CORNERS='slow fast' \
	    CELL_LIB_SLOW=$(CELL_LIB) MACRO_LIBS_SLOW='$$(call sram_lib,$$($(1)_MACROS)) $$($(1)_BLOCK_LIBS)' \
	    CELL_LIB_FAST=$(CELL_LIB_FAST) MACRO_LIBS_FAST='$$(call sram_lib_fast,$$($(1)_MACROS)) $$(call block_lib_corner,$$($(1)_BLOCK_LIBS),fast)' \
	    IN=$$$$(if [ $$$$stage = final ]; then echo $(BUILD)/$(1)/final.def; else echo $(BUILD)/$(1)/11_global_route.odb; fi) \
	    PARASITICS=$$$$(if [ $$$$stage = final ]; then echo $(BUILD)/$(1)/final_%s.spef; else echo global_routing; fi) \
	    OUT=$(OWN)/$(1)/hold_$$$$stage.csv \
	    $$(RUN_PNR) -log $(OWN)/$(1)/hold_$$$$stage.log checks/hold_correlation.tcl > /dev/null || { tail -5 $(OWN)/$(1)/hold_$$$$stage.log; exit 1; }; \
	done
	@python3 checks/hold_gap.py $(OWN)/$(1)/hold_global_route.csv $(OWN)/$(1)/hold_final.csv
endef
$(foreach level,canceller channelizer,$(eval $(call hold_correlation_rule,$(level))))

# Worst setup (func, slow) and hold (func, fast) by path class of a final layout as it stands, each
# corner in a session of its own. It rebuilds nothing. PATH_PERIOD times the layout at another
# core_clk period than its grade's: PATH_PERIOD=7.692 on the 115 MHz build times release 1.0's
# layout at 130 MHz.
PATH_PERIOD ?= $(CORE_PERIOD)
define path_classes_rule
.PHONY: $(1)-path-classes
$(1)-path-classes: checks/path_classes.tcl
	@for file in $(BUILD)/$(1)/final.def $(foreach corner,slow fast,$(BUILD)/$(1)/final_$(corner).spef); do \
	  test -s $$$$file || { echo "FAIL: no $$$$file: the layout is not finished"; exit 1; }; done
	@mkdir -p $(OWN)/$(1)
	@$$(foreach corner,slow fast,echo "$(1) path classes at $$(corner), $(PATH_PERIOD) ns, log in $(OWN)/$(1)/path_classes_$(PATH_PERIOD)_$$(corner).log" && \
	  env $$(call level_env,$(1)) CORE_PERIOD=$(PATH_PERIOD) CELL_LIB=$$(call corner_cell_lib,$$(corner)) \
	  MACRO_LIBS='$$(call corner_sram_libs,$$($(1)_MACROS),$$(corner)) $$(call block_lib_corner,$$($(1)_BLOCK_LIBS),$$(corner))' \
	  SDC=constraints/$(1)_func.sdc IN=$(BUILD)/$(1)/final.def SPEF=$(BUILD)/$(1)/final_$$(corner).spef \
	  CHECK=$$(if $$(filter slow,$$(corner)),max,min) OUT=$(OWN)/$(1)/path_classes_$(PATH_PERIOD)_$$(corner).csv \
	  $$(RUN_TIMER) checks/path_classes.tcl > $(OWN)/$(1)/path_classes_$(PATH_PERIOD)_$$(corner).log 2>&1 || \
	  { tail -20 $(OWN)/$(1)/path_classes_$(PATH_PERIOD)_$$(corner).log; exit 1; };)
	@grep -h '^FIGURE' $(foreach corner,slow fast,$(OWN)/$(1)/path_classes_$(PATH_PERIOD)_$(corner).log)
endef
$(foreach level,canceller channelizer,$(eval $(call path_classes_rule,$(level))))

# The grade's outlines and pins against release 1.0's: each level's LEF footprint and pin order,
# from the two builds' hand-off folders. Run after make handoff and make GRADE=130 handoff, or with
# FOOTPRINT_BUILD=build/release_1_3 after make VARIANT=1.3 handoff.
FOOTPRINT_BUILD ?= build/grade_130
.PHONY: grade-footprint-check
grade-footprint-check: checks/lef_footprint.py
	@for level in canceller channelizer; do \
	  python3 checks/lef_footprint.py $$level build/handoff/$$level/$$level.lef $(FOOTPRINT_BUILD)/handoff/$$level/$$level.lef || exit 1; \
	  cmp build/$$level/pin_order.csv $(FOOTPRINT_BUILD)/$$level/pin_order.csv || { echo "FAIL: $$level pin order differs"; exit 1; }; \
	  cmp -s doc/pins/$${level}_pins.csv $(FOOTPRINT_BUILD)/$$level/pin_order.csv || { echo "FAIL: $$level pin order differs from doc/pins"; exit 1; }; \
	  echo "PASS $$level pin order equal to release 1.0's"; done

# Power by group, clock network part, unit and SRAM, from the sign-off's instance tables of a
# level's whole run and of its traffic-window run (signoff/NAME_window.toml, POWER_RUN=NAME), with
# the clock network traced on the flow's final layout and its parasitics at the typical corner (scale
# 1). It rebuilds nothing.
POWER_RUN_115 := LEVEL
POWER_RUN_130 := LEVEL_130
POWER_RUN ?= $(if $(VARIANT),LEVEL_$(variant_name),$(POWER_RUN_$(GRADE)))
power_run = build/signoff/$(subst LEVEL,$(1),$(POWER_RUN))
canceller_CLOCK_PORTS := core_clk core_clk
channelizer_CLOCK_PORTS := core_clk core_clk dc_clk dc_clk rg_clk rg_clk
channelizer_POWER_BLOCKS = --blocks canceller --block-report $(call power_run,canceller)/report.json \
  --block-window-report $(call power_run,canceller)_window/report.json

define power_table_rule
.PHONY: $(1)-power-table
$(1)-power-table: checks/clock_network.tcl checks/power_table.py
	@test -s $(BUILD)/$(1)/final.spef || { echo "FAIL: no $(BUILD)/$(1)/final.spef: the layout is not finished"; exit 1; }
	@mkdir -p $(OWN)/$(1)
	@echo "$(1) clock network of $(BUILD)/$(1)/final.def, log in $(OWN)/$(1)/clock_network.log"
	@env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS='$$(call sram_lef,$$($(1)_MACROS)) $$($(1)_BLOCK_LEFS)' \
	  CELL_LIB=$(CELL_LIB_TYP) MACRO_LIBS='$$(call sram_lib_typ,$$($(1)_MACROS)) $$(call block_lib_corner,$$($(1)_BLOCK_LIBS),typ)' \
	  IN=$(BUILD)/$(1)/final.def SPEF=$(BUILD)/$(1)/final.spef CLOCK_PORTS='$$($(1)_CLOCK_PORTS)' OUT=$(OWN)/$(1)/clock_network.tsv \
	  $$(RUN_CHECK) checks/clock_network.tcl > $(OWN)/$(1)/clock_network.log 2>&1 || { tail -20 $(OWN)/$(1)/clock_network.log; exit 1; }
	@python3 checks/power_table.py --whole $$(call power_run,$(1))/power/instances.tsv \
	  --window $$(call power_run,$(1))_window/power/instances.tsv --clock-network $(OWN)/$(1)/clock_network.tsv \
	  --netlist $(BUILD)/$(1)/final.v $$($(1)_POWER_BLOCKS) --title "$(1), $$(notdir $$(call power_run,$(1)))" | tee $(OWN)/$(1)/power_table.rst
endef
$(foreach level,canceller channelizer,$(eval $(call power_table_rule,$(level))))
