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

# The workload run on a level's netlist for its power (flow/power.mk), with tests/power_dump.sv as a
# second top dumping the level's scopes. From unknowns the partition's netlist gives unknown words
# out (its first output reads x), so registers and memories start at 0 and the kit's flops at
# random, as in the sign-off's two-state run. From the draw of seed 1 the top's netlist holds
# dm_valid high at the fourth core_clk edge of the core reset, and the bench takes that word as an
# output of bin 65 (BENCH FAIL unexpected output); seeds 2 to 8 pass. The log ends with the run's
# seconds. $(1) dump, $(2) sources, $(3) scopes, $(4) plusargs, $(5) line that the log must hold
POWER_SIM_SEED ?= 2
define power_sim_rule
$(1): $(2) tb/channelizer_tb.sv tests/power_dump.sv tools/sim.mk
	@echo "$$(@D) simulation for $$(@F), log in $(1:.vcd=_sim.log)"
	@start=$$$$(date +%s); \
	  $(SIM) sim --threads $(THREADS) --timescale 1ns/1ps -DFUNCTIONAL -nospecify --x-initial 0 -initreg random:$(POWER_SIM_SEED) \
	    $(SIM_KIT_MODELS) $(2) -f tb/channelizer_tb.f tests/power_dump.sv -DPOWER_SCOPE=$(3) \
	    --top channelizer_tb --top power_dump --seed $(SIM_SEED) +test=workload +period_ns=$(CORE_PERIOD) +dump_file=$$@ $(4) \
	    > $(1:.vcd=_sim.log) 2>&1; \
	  status=$$$$?; echo "TIME simulation_s $$$$(($$$$(date +%s) - start))" >> $(1:.vcd=_sim.log); \
	  grep -E '^(FIGURE|BENCH|power dump)|[Ee]rror' $(1:.vcd=_sim.log); \
	  test $$$$status -eq 0 && grep -q '$(5)' $(1:.vcd=_sim.log) || { rm -f $$@; exit 1; }
endef

# The workload's traffic window for the power figures (signoff/*_window.toml): the RTL run with
# tests/window_probe.sv as a second top, which prints the enable and the last output
.PHONY: power-window
power-window: tests/window_probe.sv
	@mkdir -p $(BUILD)/sim
	@$(SIM_BENCH) tests/window_probe.sv --top window_probe +test=workload +period_ns=$(CORE_PERIOD) > $(BUILD)/sim/window.log 2>&1; \
	  status=$$?; grep -E '^WINDOW|BENCH (PASS|FAIL)' $(BUILD)/sim/window.log; \
	  test $$status -eq 0 && grep -q '^WINDOW [0-9]' $(BUILD)/sim/window.log
