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

# The workload from random starts: make bench-seeds on the RTL, in two states drawn from each seed, and
# make bench-seeds-netlist on the top's final netlist of the grade or release, with registers and
# memories at 0 and the kit's flops drawn from the seed, as the power runs start. Each run's log is
# build/.../sim/seeds/; every run must end in BENCH PASS.
BENCH_SEEDS ?= 1 2 3 4 5 6 7 8
SEED_LOGS = $(BUILD)/sim/seeds

.PHONY: bench-seeds bench-seeds-netlist
bench-seeds: $(addprefix bench-seed-rtl-,$(BENCH_SEEDS))
bench-seeds-netlist: $(addprefix bench-seed-netlist-,$(BENCH_SEEDS))

bench-seed-rtl-%:
	@mkdir -p $(SEED_LOGS)
	@$(SIM) sim --timescale 1ns/1ps -DFUNCTIONAL -nospecify --two-state=random:$* --two-state-module channelizer \
	  $(SIM_KIT_MODELS) -f rtl/channelizer.f -f tb/channelizer_tb.f --top channelizer_tb --seed $* \
	  +test=workload +period_ns=$(CORE_PERIOD) > $(SEED_LOGS)/rtl_$*.log 2>&1; \
	  status=$$?; echo "rtl seed $*: $$(grep -E 'BENCH (PASS|FAIL)' $(SEED_LOGS)/rtl_$*.log | tail -1) (exit $$status)"; \
	  grep -q '^BENCH PASS' $(SEED_LOGS)/rtl_$*.log && test $$status -eq 0

bench-seed-netlist-%:
	@mkdir -p $(SEED_LOGS)
	@test -s $(BUILD)/channelizer/final.v || { echo "FAIL: $(BUILD)/channelizer/final.v is missing"; exit 1; }
	@$(SIM) sim --timescale 1ns/1ps -DFUNCTIONAL -nospecify --x-initial 0 -initreg random:$* \
	  $(SIM_KIT_MODELS) $(channelizer_power_rtl) $(BUILD)/channelizer/final.v -f tb/channelizer_tb.f \
	  --top channelizer_tb --seed $* +test=workload +period_ns=$(CORE_PERIOD) > $(SEED_LOGS)/netlist_$*.log 2>&1; \
	  status=$$?; echo "$(BUILD)/channelizer/final.v seed $*: $$(grep -E 'BENCH (PASS|FAIL)' $(SEED_LOGS)/netlist_$*.log | tail -1) (exit $$status)"; \
	  grep -q '^BENCH PASS' $(SEED_LOGS)/netlist_$*.log && test $$status -eq 0

# The bench with tests/force_dm_valid.sv as a second top, on the RTL or with SEED_NETLIST=1 on the
# netlist, must fail on dm_valid high at the fifth edge of the power-on reset
FORCE_SOURCES = $(if $(SEED_NETLIST),$(channelizer_power_rtl) $(BUILD)/channelizer/final.v,-f rtl/channelizer.f)

.PHONY: bench-force-valid
bench-force-valid: tests/force_dm_valid.sv
	@mkdir -p $(SEED_LOGS)
	@$(SIM) sim --timescale 1ns/1ps -DFUNCTIONAL -nospecify --x-initial 0 $(SIM_KIT_MODELS) $(FORCE_SOURCES) \
	  -f tb/channelizer_tb.f $< --top channelizer_tb --top force_dm_valid --seed 1 +test=workload \
	  +period_ns=$(CORE_PERIOD) > $(SEED_LOGS)/force_valid$(if $(SEED_NETLIST),_netlist).log 2>&1; \
	  log=$(SEED_LOGS)/force_valid$(if $(SEED_NETLIST),_netlist).log; grep -E 'forced|BENCH (PASS|FAIL)' $$log; \
	  grep -q '^BENCH FAIL dm_valid is 1 while the core is in reset' $$log || { echo "FAIL: the bench missed the forced dm_valid"; exit 1; }

# The bench with tests/force_fifo_stall.sv as a second top on the RTL must end with the input FIFO's
# overflow assertion, which stops the PFB's pop for 20 samples of the workload
.PHONY: bench-force-stall
bench-force-stall: tests/force_fifo_stall.sv
	@mkdir -p $(SEED_LOGS)
	@$(SIM) sim --timescale 1ns/1ps -DFUNCTIONAL -nospecify --x-initial 0 $(SIM_KIT_MODELS) -f rtl/channelizer.f \
	  -f tb/channelizer_tb.f $< --top channelizer_tb --top force_fifo_stall --seed 1 +test=workload \
	  +period_ns=$(CORE_PERIOD) > $(SEED_LOGS)/force_stall.log 2>&1; \
	  status=$$?; log=$(SEED_LOGS)/force_stall.log; grep -E 'forced|released|overflowed|BENCH (PASS|FAIL)' $$log | head -4; \
	  test $$status -ne 0 && grep -q 'input FIFO overflowed while the PFB was running' $$log \
	    || { echo "FAIL: the FIFO's assertion missed the stalled pop"; exit 1; }

# Netlists and the RTL of a level in the same simulator, from an unknown start, for the checks
# of checks/checks.mk. $(1) netlists or sources, $(2) top module, $(3) plusargs
SIM_FROM_X = $(SIM) sim --timescale 1ns/1ps -DFUNCTIONAL -nospecify $(SIM_KIT_MODELS)
sim_netlist = $(SIM_FROM_X) $(1) --top $(2) $(3)
sim_rtl = $(SIM_FROM_X) -f rtl/$(1).f $(2) --top $(3)

# The workload run on a level's netlist for its power (flow/power.mk), with tests/power_dump.sv as a
# second top dumping the level's scopes. From unknowns the partition's netlist gives unknown words
# out (its first output reads x), so registers and memories start at 0 and the kit's flops at
# random, as in the sign-off's two-state run. The flow's power figures of releases 1.2.1 and 1.3
# were made from seed 2. The log ends with the run's seconds. $(1) dump, $(2) sources, $(3) scopes, $(4) plusargs, $(5) line that the log must hold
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
