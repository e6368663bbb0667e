# Equivalence of each level's placed netlist against its RTL, included by the Makefile

EQUIV_WALL := 600

# Functional mode: scan shift and the reset bypass of test mode are held off
EQUIV_CONSTANTS := scan_en=0 test_mode=0

# The RTL ties the scan outputs off, while the stitched chains drive them in the netlist, so both
# designs are compared without them.
EQUIV_REMOVED_PORTS := scan_out

# Clock ports named by the create_clock lines of a constraints file
clock_ports = $(sort $(shell sed -n 's/^create_clock .*\[get_ports *{*\([^]}]*\)}*\].*/\1/p' $(1)))

equiv_libs = $(CELL_LIB) $(call sram_lib,$($(1)_MACROS))

# The check runs eqcheck in the real folder behind build/, since it refuses paths through a symbolic
# link, with its inputs one folder below. A pass is exit 0 alone: 1 is a difference, 2 no answer
# (such as the time budget running out), 3 to 5 a refused input or a failed run.
define equiv_rules
.PHONY: $(1)-equiv

$(BUILD)/$(1)/7_detail_place.v: $(BUILD)/$(1)/7_detail_place.odb flow/netlist.tcl flow/load.tcl
	@echo "$(1) netlist: $(PNR) on $$<, log in $(BUILD)/$(1)/netlist.log"
	@env $$(call level_env,$(1)) IN=$$< OUT=$$@ \
	  $$(RUN_PNR) -log $(BUILD)/$(1)/netlist.log flow/netlist.tcl > /dev/null || { tail -20 $(BUILD)/$(1)/netlist.log; rm -f $$@; exit 1; }

$(BUILD)/$(1)/equiv.stamp: $(BUILD)/$(1)/7_detail_place.v FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/7_detail_place.v $$($(1)_RTL_LIST) $$(call list_files,$$($(1)_RTL_LIST)) $$($(1)_SDC) tools/equiv.mk tools/equiv_job.sh tools/equiv_netlist.awk tools/tools.mk,$$(call equiv_libs,$(1)) $$($(1)_BLACKBOXES) $(EQUIV_CONSTANTS) $(EQUIV_REMOVED_PORTS) $(EQUIV_WALL) $(THREADS))

$(BUILD)/$(1)/equiv/verdict.txt: $(BUILD)/$(1)/equiv.stamp
	@rm -rf $(BUILD)/$(1)/equiv
	@mkdir -p $(BUILD)/$(1)/equiv/in

	@$(SYNTH) ref --top $(1) $$(addprefix --lib ,$$(call equiv_libs,$(1))) $$(addprefix --blackbox ,$$($(1)_BLACKBOXES)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(BUILD)/$(1)/equiv/in/findings.txt \
	  -o $(BUILD)/$(1)/equiv/in/ref.v $$(call list_files,$$($(1)_RTL_LIST)) > $(BUILD)/$(1)/equiv/ref.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/equiv/ref.log; echo "$(1) equivalence: no reference"; exit 1; }
	@awk -v ports='$(EQUIV_REMOVED_PORTS)' -f tools/equiv_netlist.awk $(BUILD)/$(1)/7_detail_place.v > $(BUILD)/$(1)/equiv/in/net.v
	@cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/in/stages
	@env DESIGN=$(1) CLOCKS='$$(call clock_ports,$$($(1)_SDC))' CONSTANTS='$(EQUIV_CONSTANTS)' \
	  LIBS='$$(call equiv_libs,$(1))' WALL=$(EQUIV_WALL) THREADS=$(THREADS) \
	  sh tools/equiv_job.sh > $(BUILD)/$(1)/equiv/job.yaml

	@cd -P $(BUILD)/$(1)/equiv && start=$$$$(date +%s) && \
	  { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; } ; \
	  seconds=$$$$(( $$$$(date +%s) - start )); \
	  verdict=$$$$(sed -n 's/.*Verdict: \([A-Z][A-Z -]*\) (exit.*/\1/p' eqcheck.out | tail -1); \
	  line="$(1) equivalence: $$$${verdict:-no verdict} (exit $$$$status) in $$$$seconds s, log in $(BUILD)/$(1)/equiv/eqcheck.out"; \
	  echo "$$$$line"; \
	  if [ $$$$status -ne 0 ]; then grep 'Verdict:' eqcheck.out | tail -1; exit 1; fi; \
	  echo "$$$$line" > verdict.txt

$(1)-equiv: $(BUILD)/$(1)/equiv/verdict.txt
endef
