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
