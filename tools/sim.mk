# Four-state simulation of the top-level bench in poppy, one run per case
#
#   make sim-workload     one run
#   make sim              every run
#   make eco-sim          every run of the release 1.1 bench on its patched copy

SIM_RUNS := workload registers backpressure reset_dc reset_core reset_rg tones skip_one overflow saturation notch_shift
SIM_KIT_MODELS = \
  $(foreach name,RM_IHPSG13_1P_512x32 RM_IHPSG13_1P_512x16 RM_IHPSG13_1P_512x64 RM_IHPSG13_1P_256x48 RM_IHPSG13_2P_512x32,$(SRAM_REF)/verilog/$(name)_c2_bm_bist.v) \
  $(SRAM_REF)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_REF)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_SEED ?= 1

.PHONY: sim $(addprefix sim-,$(SIM_RUNS))
sim: $(addprefix sim-,$(SIM_RUNS))

SIM_BENCH = $(SIM) sim --timescale 1ns/1ps -DFUNCTIONAL -nospecify $(SIM_KIT_MODELS) -f rtl/channelizer.f -f tb/channelizer_tb.f \
  --top channelizer_tb --seed $(SIM_SEED)

$(addprefix sim-,$(SIM_RUNS)): sim-%:
	@mkdir -p $(BUILD)/sim
	@$(SIM_BENCH) +test=$* +period_ns=$(CORE_PERIOD) > $(BUILD)/sim/$*.log 2>&1; \
	  status=$$?; echo "$*: $$(grep -E 'BENCH (PASS|FAIL)' $(BUILD)/sim/$*.log | tail -1) (exit $$status)"; \
	  grep -q 'BENCH PASS' $(BUILD)/sim/$*.log && test $$status -eq 0

# The same bench on the release 1.1 copy of eco/patch.mk, run inside the copy so that it reads the
# patched sources and cases
ECO_SIM_RUNS := $(SIM_RUNS) $(ECO_RUNS)
ECO_SIM_LOGS := $(abspath $(BUILD))/eco/sim

.PHONY: eco-sim $(addprefix eco-sim-,$(ECO_SIM_RUNS))
eco-sim: $(addprefix eco-sim-,$(ECO_SIM_RUNS))

$(addprefix eco-sim-,$(ECO_SIM_RUNS)): eco-sim-%: $(ECO_SRC)/.patched
	@mkdir -p $(ECO_SIM_LOGS)
	@cd $(ECO_SRC) && $(SIM_BENCH) +test=$* +period_ns=$(CORE_PERIOD) > $(ECO_SIM_LOGS)/$*.log 2>&1; \
	  status=$$?; echo "1.1 $*: $$(grep -E 'BENCH (PASS|FAIL)' $(ECO_SIM_LOGS)/$*.log | tail -1) (exit $$status)"; \
	  grep -q 'BENCH PASS' $(ECO_SIM_LOGS)/$*.log && test $$status -eq 0

# Netlists and the RTL of a level in the same simulator, from an unknown start, for the checks
# of checks/checks.mk. $(1) netlists or sources, $(2) top module, $(3) plusargs
SIM_FROM_X = $(SIM) sim --timescale 1ns/1ps -DFUNCTIONAL -nospecify $(SIM_KIT_MODELS)
sim_netlist = $(SIM_FROM_X) $(1) --top $(2) $(3)
sim_rtl = $(SIM_FROM_X) -f rtl/$(1).f $(2) --top $(3)

# The workload's traffic window for the power figures (signoff/*_window.toml): the RTL run with
# tests/window_probe.sv as a second top, which prints the enable and the last output
.PHONY: power-window
power-window: tests/window_probe.sv
	@mkdir -p $(BUILD)/sim
	@$(SIM_BENCH) tests/window_probe.sv --top window_probe +test=workload +period_ns=$(CORE_PERIOD) > $(BUILD)/sim/window.log 2>&1; \
	  status=$$?; grep -E '^WINDOW|BENCH (PASS|FAIL)' $(BUILD)/sim/window.log; \
	  test $$status -eq 0 && grep -q '^WINDOW [0-9]' $(BUILD)/sim/window.log
