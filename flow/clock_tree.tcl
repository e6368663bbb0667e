# Clock tree, then setup and hold repair at the slow and fast corners on the propagated clocks

source flow/load.tcl

estimate_parasitics -placement

# Clock nets at double width and spacing against crosstalk, which sign-off timing does not model
create_ndr -name clock_double -width $::env(CLOCK_NDR_WIDTH) -spacing $::env(CLOCK_NDR_SPACING)

# The cell library's fanout limit binds the tree too, so sink clusters stay within it
clock_tree_synthesis \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -apply_ndr none
assign_ndr -ndr clock_double -all_clocks
report_cts -out_file $::env(REPORTS)/clock_tree.cts.rpt

# Port budgets count from the tree's mean arrival once it is built, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency > $::env(REPORTS)/clock_tree.latency.rpt
report_stage clock_tree
save_stage
