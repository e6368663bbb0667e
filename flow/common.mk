# Kit and settings shared by both levels

KIT_REF  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_REF := $(KIT_REF)/sg13g2_sram

# Sign-off reads layouts with the reference flow's copy of the technology LEF, whose via rules and
# TopMetal1 pitch differ from the one in libs.ref, so every step uses that copy too.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_TYP := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# SRAM views by macro name
sram_lef  = $(foreach name,$(1),$(SRAM_REF)/lef/$(name).lef)
sram_lib  = $(foreach name,$(1),$(SRAM_REF)/lib/$(name)_slow_1p08V_125C.lib)
sram_lib_fast = $(foreach name,$(1),$(SRAM_REF)/lib/$(name)_fast_1p32V_m55C.lib)
sram_lib_typ = $(foreach name,$(1),$(SRAM_REF)/lib/$(name)_typ_1p20V_25C.lib)
sram_gds = $(foreach name,$(1),$(SRAM_REF)/gds/$(name).gds)

# Timing views by corner name: cells, then the SRAMs named
corner_cell_lib = $(if $(filter slow,$(1)),$(CELL_LIB),$(if $(filter fast,$(1)),$(CELL_LIB_FAST),$(CELL_LIB_TYP)))
corner_sram_libs = $(if $(filter slow,$(2)),$(call sram_lib,$(1)),$(call sram_lib_$(2),$(1)))

# Capacitance of each corner against the extraction rules' nominal: the spread of the kit's other
# rule sets, as sign-off takes it
RC_SCALE_slow := 1.12
RC_SCALE_typ := 1
RC_SCALE_fast := 0.88

# Wire resistance and capacitance of the kit's reference flow, and its extraction rules
RC_FILE := $(PLATFORM_DIR)/setRC.tcl
EXTRACTION_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules

SDC_HELPER_DIR := /opt/signoff

# Settings that every stage of either level reads
common_settings = \
  SITE=CoreSite \
  SIGNAL_LAYERS=Metal2-Metal5 \
  CELL_GRID_LAYERS='Metal1 Metal2 Metal3 Metal4 Metal5' \
  UPPER_LAYERS='TopMetal1 TopMetal2' \
  TRACK_X_PITCH=0.48 \
  TRACK_Y_PITCH=0.42 \
  SCAN_ENABLE=scan_en \
  SCAN_ENABLE_PIN=SCE \
  SCAN_DATA_PIN=SCD \
  CLOCK_GATE=sg13g2_slgcp_1 \
  CLOCK_GATE_TEST_PIN=SCE \
  TIE_CELLS='sg13g2_tie*' \
  TIE_HIGH=sg13g2_tiehi \
  TIE_HIGH_PIN=L_HI \
  FLOP_CLOCK_PIN=CLK \
  FLOP_OUTPUT_PIN=Q \
  CLOCK_GATE_CLOCK_PIN=CLK \
  LOCKUP_LATCH=sg13g2_dllrq_1 \
  SYNC_FIRST_STAGES='*.stage$$_* *.meta$$_* *.sample_n$$_*' \
  SCAN_TWINS='sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2'

# Layer map of the kit for streaming a DEF
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# Timing and extraction of final layouts by OpenROAD, the GDS by KLayout
RUN_TIMER = openroad -no_init -no_splash -exit -threads $(THREADS)
RUN_GDS = $(PYTHON_EXE)
RUN_FILL = klayout -b

# Pictures of a stage's DEF, drawn by OpenROAD
RUN_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
picture_settings = \
  PICTURE_LAYERS='Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2' \
  PICTURE_NETS='Signal Clock Power Ground' \
  PICTURE_WIDTH=2000

# Floorplan pictures for the documents: blocks as named outlines, the rows as faint Metal1 rails, the
# ports without the routing, and no TopMetal grid
floorplan_picture_settings = \
  PICTURE_LAYERS='Metal1 Metal3 Metal4' \
  PICTURE_NETS='Signal Clock Power Ground' \
  PICTURE_FAINT='Metal1 \#3050a060' \
  PICTURE_ROUTING=0 \
  PICTURE_BLOCK_SHAPES=0
