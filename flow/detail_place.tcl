# Port buffers, electrical repair and detailed placement, then the placement's timing with ideal clocks

source flow/load.tcl
source flow/stage_check.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_tie_fanout -separation $::env(TIE_SEPARATION)
detailed_placement

if {$::env(REPAIR_SETUP)} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    detailed_placement
}
check_placement -verbose
check_macros
check_constraints
check_supplies

estimate_parasitics -placement
report_stage detail_place
save_stage
