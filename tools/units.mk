# Cells of the top by unit: make channelizer-cells-by-unit
#
# gatesyn runs the top's synthesis three more times with tools/synth_units.tcl: flat, which must
# give the flow's own netlist again, with every module kept, and flat with spare registers
# allowed to go. checks/cells_by_unit.py then counts the kept and the flat netlists by unit and
# compares the final netlist with the synthesized one. The flow's netlists are read, never made:
# a missing one stops the target, since building it here would start the whole flow.

CELLS_DIR ?= $(BUILD)/cells
CELLS_INPUTS = $(BUILD)/channelizer/1_synth.v $(BUILD)/channelizer/final.v $(BUILD)/canceller/1_synth.v \
  $(channelizer_BLOCK_LEFS) $(channelizer_BLOCK_LIBS)
CELLS_LIBS = $(CELL_LIB) $(call sram_lib,$(sort $(channelizer_MACROS) $(canceller_MACROS))) $(channelizer_BLOCK_LIBS)

# $(1) run, $(2) KEEP_MODULES, $(3) REGISTER_POLICY
define cells_synth
	@mkdir -p $(CELLS_DIR)/$(1)
	@echo "channelizer synthesis, $(1): $(SYNTH), log in $(CELLS_DIR)/$(1)/synth.log"
	@env $(call level_env,channelizer) OUT_DIR=$(CELLS_DIR)/$(1) RTL_LIST=$(channelizer_RTL_LIST) \
	  BLACKBOXES='$(channelizer_BLACKBOXES)' KEEP_MODULES=$(2) REGISTER_POLICY=$(3) \
	  $(SYNTH) tools/synth_units.tcl > $(CELLS_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(CELLS_DIR)/$(1)/synth.log; exit 1; }
endef

.PHONY: channelizer-cells-by-unit
channelizer-cells-by-unit:
	@for file in $(CELLS_INPUTS); do test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; done
	@$(TOOL_CHECK) || { echo "FAIL: $(SYNTH) is not version $(SYNTH_VERSION)"; exit 1; }
	$(call cells_synth,flat,0,keep)
	$(call cells_synth,kept,1,keep)
	$(call cells_synth,free,0,free)
	@cmp -s $(CELLS_DIR)/flat/channelizer.v $(BUILD)/channelizer/1_synth.v || \
	  { echo "FAIL: the flat run differs from $(BUILD)/channelizer/1_synth.v, which is then not of this source"; exit 1; }
	@python3 checks/cells_by_unit.py --top channelizer $(addprefix --lib ,$(CELLS_LIBS)) \
	  --kept $(CELLS_DIR)/kept/channelizer.v --flat $(BUILD)/channelizer/1_synth.v --final $(BUILD)/channelizer/final.v \
	  --partition canceller=$(BUILD)/canceller/1_synth.v --details $(CELLS_DIR)/details.txt > $(CELLS_DIR)/table.rst || \
	  { cat $(CELLS_DIR)/table.rst; exit 1; }
	@awk -F'\t' 'FNR == 1 && $$0 !~ /^# generated-by: /{ bad = 1 } FNR > 2 && NF != 3 { bad = 1 } \
	  FNR > 2 { count[$$2]++ } $$2 == "spare" { print "spare register: " $$1 " (" $$3 ")" } \
	  END { if (bad || !count["kept"]) { print "FAIL: unread register classes"; exit 1 } \
	        for (class in count) printf "register bits, %s: %d\n", class, count[class] }' \
	  $(CELLS_DIR)/free/registers.txt >> $(CELLS_DIR)/table.rst || { tail -1 $(CELLS_DIR)/table.rst; exit 1; }
	@grep -h '^cells ' $(CELLS_DIR)/flat/results.txt $(CELLS_DIR)/kept/results.txt $(CELLS_DIR)/free/results.txt | \
	  paste -sd ' ' | sed 's/^/cells of the flat, kept and free runs: /' >> $(CELLS_DIR)/table.rst
	@cat $(CELLS_DIR)/table.rst
