# Power of a stage's layout at the workload, at the typical corner: make GRADE=130 LEVEL-power

# Traffic window of the workload run, from the write of CONTROL.enable to the last output, in ns,
# as the probe of the RTL run gives them at each grade's period (make power-window). The netlist's
# whole run must still end its traffic there.
POWER_WINDOW_115 := 233722.600 690210.100
POWER_WINDOW_130 := 217923.052 667889.668
POWER_WINDOW := $(POWER_WINDOW_$(GRADE))

# Share of the pins, in percent, that may get no activity from the dump
POWER_MISSING_LIMIT := 1

# The partition's netlist sits in the top's RTL, and the sign-off's figure is that of u_canceller_0
canceller_power_scope := channelizer_tb.dut.u_canceller_0
canceller_power_rtl = $(filter-out rtl/canceller/%,$(call list_files,rtl/channelizer.f))
canceller_power_blocks :=
# The top's netlist holds the partitions as their RTL, whose insides the dump leaves out
channelizer_power_scope := channelizer_tb.dut
channelizer_power_rtl = $(call list_files,rtl/canceller.f)
channelizer_power_blocks := canceller

power_dir = $(BUILD)/$(1)/power/$(STAGE)

# Parasitics of the stage: the final layout's extraction at the typical corner, or none before
# routing, where flow/power.tcl estimates them. Where the flow wrote no typical file, as at the top,
# its extraction is scaled here as the flow scales it.
power_spef = $(if $(filter final,$(STAGE)),$(or $(wildcard $(BUILD)/$(1)/final_typ.spef),$(call power_dir,$(1))/final_typ.spef))
power_made_spef = $(filter $(call power_dir,$(1))/%,$(call power_spef,$(1)))

# Files of the flow that a level's power reads as they stand: their rules would rebuild a layout
power_inputs = $(filter-out $(call power_made_spef,$(1)),$(call power_spef,$(1))) $(if $(call power_made_spef,$(1)),$(BUILD)/$(1)/final.spef) \
  $(call block_lib_corner,$($(1)_BLOCK_LIBS),typ) $($(1)_BLOCK_LEFS)

# Libraries at the typical corner, with the partition's own view at the top
power_env = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
  MACRO_LEFS='$(call sram_lef,$($(1)_MACROS)) $($(1)_BLOCK_LEFS)' \
  CELL_LIB=$(CELL_LIB_TYP) MACRO_LIBS='$(call sram_lib_typ,$($(1)_MACROS)) $(call block_lib_corner,$($(1)_BLOCK_LIBS),typ)' \
  SDC=constraints/$(1)_func.sdc CORE_PERIOD=$(CORE_PERIOD) RC_FILE=$(RC_FILE) \
  IN=$(BUILD)/$(1)/$(STAGE).def SPEF=$(call power_spef,$(1)) SCOPE=$(subst .,/,$($(1)_power_scope)) \
  BLOCK_CELLS='$($(1)_power_blocks)' MISSING_LIMIT=$(POWER_MISSING_LIMIT)

# Power of one dump, in OpenROAD. The layout tool's timer counts a flop's clock pin from the table
# of the pin's state alone, where the sign-off adds the cell's table without a state, and gave the
# partition 7.16 mW against the sign-off's 8.85 (Tools, Power simulation).
# $(1) level, $(2) dump name, $(3) prefix of the figures and files
define power_figures_rule
$(call power_dir,$(1))/$(3)summary.txt: $(call power_made_spef,$(1)) $(call power_dir,$(1))/$(2).vcd $(BUILD)/$(1)/$(STAGE).def \
  flow/power.tcl flow/power.mk constraints/$(1)_func.sdc
	@echo "$(1) power of $(2).vcd on $(STAGE): openroad, log in $(call power_dir,$(1))/$(3)power.log"
	@start=$$$$(date +%s); \
	  env $$(call power_env,$(1)) VCD=$(call power_dir,$(1))/$(2).vcd NAME=$(3) REPORT=$(call power_dir,$(1))/$(3)report.txt \
	    INSTANCES=$(call power_dir,$(1))/$(3)instances.tsv SUMMARY=$$@.new \
	    $$(RUN_TIMER) -log $(call power_dir,$(1))/$(3)power.log flow/power.tcl > /dev/null; \
	  status=$$$$?; grep -E '^FAIL|Error' $(call power_dir,$(1))/$(3)power.log; \
	  test $$$$status -eq 0 -a -s $$@.new || { rm -f $$@.new; exit 1; }; \
	  echo "TIME power_s $$$$(($$$$(date +%s) - start))" >> $$@.new; mv $$@.new $$@
endef

define power_stage_rules
$(call power_dir,$(1))/netlist.v: $(BUILD)/$(1)/$(STAGE).def checks/placed_netlist.tcl
	@for file in $(call power_inputs,$(1)); do test -s $$$$file || { echo "FAIL: $$$$file is missing"; exit 1; }; done
	@mkdir -p $$(@D)
	@echo "$(1) netlist from $$<, log in $$(@D)/netlist.log"
	@env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS='$(call sram_lef,$($(1)_MACROS)) $($(1)_BLOCK_LEFS)' IN=$$< OUT=$$@ \
	  $(RUN_CHECK) checks/placed_netlist.tcl > $$(@D)/netlist.log 2>&1 || { tail -20 $$(@D)/netlist.log; rm -f $$@; exit 1; }

$(call power_dir,$(1))/final_typ.spef:
	@mkdir -p $$(@D)
	@grep -q '^\*C_UNIT 1 PF' $(BUILD)/$(1)/final.spef || { echo "$(BUILD)/$(1)/final.spef: no capacitance unit of 1 PF to scale"; exit 1; }
	@sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(RC_SCALE_typ) PF/' $(BUILD)/$(1)/final.spef > $$@

$(eval $(call power_sim_rule,$(call power_dir,$(1))/whole.vcd,$($(1)_power_rtl) $(call power_dir,$(1))/netlist.v,$($(1)_power_scope),,^BENCH PASS))
$(eval $(call power_sim_rule,$(call power_dir,$(1))/window.vcd,$($(1)_power_rtl) $(call power_dir,$(1))/netlist.v,$($(1)_power_scope),\
  +dump_from_ns=$(word 1,$(POWER_WINDOW)) +dump_until_ns=$(word 2,$(POWER_WINDOW)),^power dump: window))
$(addprefix $(call power_dir,$(1))/,whole.vcd window.vcd): flow/power.mk
$(call power_figures_rule,$(1),whole,)
$(call power_figures_rule,$(1),window,window_)

# The partition as u_canceller_0 of the bench, or the top's own cells; STAGE selects the layout
# (final, 9_clock_tree, 11_global_route and so on), and the outputs go to $(BUILD)/LEVEL/power/STAGE
.PHONY: $(1)-power
$(1)-power: $(call power_dir,$(1))/summary.txt $(call power_dir,$(1))/window_summary.txt
	@test -n "$(POWER_WINDOW)" || { echo "FAIL: no traffic window of the workload run at grade $(GRADE)"; exit 1; }
	@grep -q '^FIGURE last_output_ns $(word 2,$(POWER_WINDOW))$$$$' $(call power_dir,$(1))/whole_sim.log || \
	  { echo "FAIL: the run's last output is not at the window's end, $(word 2,$(POWER_WINDOW)) ns"; exit 1; }
	@echo "$(1) on $(STAGE), $(BUILD)/$(1)/power/$(STAGE):"
	@$$(foreach part,whole window,echo "$$(part) run: simulation $$$$(sed -n 's/^TIME simulation_s //p' $(call power_dir,$(1))/$$(part)_sim.log) s, \
	  power $$$$(sed -n 's/^TIME power_s //p' $(call power_dir,$(1))/$$(if $$(filter window,$$(part)),window_)summary.txt) s";)
	@grep -h '^FIGURE' $(call power_dir,$(1))/summary.txt $(call power_dir,$(1))/window_summary.txt
endef

$(foreach level,canceller channelizer,$(eval $(call power_stage_rules,$(level))))

# The dumps are large, several GB at the top, and go once their power is read, unless kept
$(if $(POWER_KEEP_DUMPS),.SECONDARY,.INTERMEDIATE): $(foreach level,canceller channelizer,$(addprefix $(call power_dir,$(level))/,whole.vcd window.vcd))
