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
channelizer_CHAIN_LENGTHS := $(foreach chain,$(shell seq 16),388/389) $(foreach chain,$(shell seq 10),366/367)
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
	@$$(call sim_rtl,$(1),tests/x_watch.sv tests/$(1)_x_tb.sv,$(1)_x_tb) > $(OWN)/$(1)/x_rtl.log 2>&1; \
	  status=$$$$?; grep -E '^(FIGURE|X CHECK|read of)|unknown of|ERROR' $(OWN)/$(1)/x_rtl.log; \
	  test $$$$status -eq 0 && grep -q '^X CHECK PASS' $(OWN)/$(1)/x_rtl.log

$(1)-x-sim-netlist: $$($(1)_check_netlists) tests/x_watch.sv tests/$(1)_x_tb.sv
	@mkdir -p $(OWN)/$(1)
	@echo "$(1) netlist $$(firstword $$($(1)_check_netlists)) from X, log in $(OWN)/$(1)/x_netlist.log"
	@$$(call sim_netlist,$$($(1)_check_netlists) tests/x_watch.sv tests/$(1)_x_tb.sv,$(1)_x_tb) > $(OWN)/$(1)/x_netlist.log 2>&1; \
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
  INSERTION_LIMIT=5.1 PARTITION_INSERTION_LIMIT=2.7 SKEW_LIMIT=0.7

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

# Views of both levels for the chip team
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: $(foreach level,canceller channelizer,$(BUILD)/$(level)/pin_order.csv)
	@for level in canceller channelizer; do \
	  dir=$(HANDOFF)/$$level; mkdir -p $$dir; \
	  cp $(BUILD)/$$level/final.gds $$dir/$$level.gds; \
	  cp $(BUILD)/$$level/final.v $$dir/$$level.v; \
	  for corner in slow typ fast; do cp $(BUILD)/$$level/final_$$corner.spef $$dir/$${level}_$$corner.spef; done; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $$dir/; \
	  cp $(BUILD)/$$level/pin_order.csv $$dir/$${level}_pins.csv; \
	done
	@cp $(BUILD)/canceller/abstract/canceller.lef $(BUILD)/canceller/abstract/canceller_*.lib $(HANDOFF)/canceller/
	@test ! -d $(BUILD)/channelizer/abstract || cp $(BUILD)/channelizer/abstract/channelizer.lef $(BUILD)/channelizer/abstract/channelizer_*.lib $(HANDOFF)/channelizer/
	@echo "views of both levels in $(HANDOFF)"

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
