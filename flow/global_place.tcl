# Global placement, timing-driven on estimated wires with ideal clocks

source flow/load.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

estimate_parasitics -placement
report_stage global_place
save_stage
