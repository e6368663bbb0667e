# Global placement, timing-driven on estimated wires with ideal clocks

source flow/load.tcl
source flow/stage_check.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# The scan data pins are open until the chains are stitched, so the constraints are checked after that.
check_macros

estimate_parasitics -placement
report_stage global_place
save_stage
