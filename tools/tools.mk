# Tool names and common options, included by the Makefile

THREADS := 4

# Synthesis: gatesyn runs tools/synth.tcl, which takes its settings from the environment
SYNTH         := gatesyn
SYNTH_VERSION := 0.19.0
SYNTH_SCRIPT  := tools/synth.tcl
RUN_SYNTH      = $(SYNTH) $(SYNTH_SCRIPT)
# A constraint line that synthesis could not run is only a warning in its log (SDC-002): the
# Makefile fails synthesis on it, so that a grade's period can't be lost unseen
SYNTH_LOG_ERRORS := SDC-002

# Layout: laypnr takes OpenROAD's command line and Tcl, one script per stage
PNR           := laypnr
PNR_VERSION   := 0.25.0
RUN_PNR        = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# Simulation and equivalence
SIM           := poppy
SIM_VERSION   := 2026-12-14
EQUIV         := eqcheck
EQUIV_VERSION := 0.14.0

# Every tool that a stage names must be the version written above.
TOOL_CHECK = $(SYNTH) --version | grep -q ' $(SYNTH_VERSION) ' && $(PNR) --version | grep -q ' $(PNR_VERSION) '
