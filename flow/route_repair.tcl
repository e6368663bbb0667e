# Hold and setup repair on the extracted parasitics of the routed layout, routed again after each round

source flow/load.tcl

# A level may set the router's own repair options, in one script of its settings
if {[info exists ::env(REPAIR_HOOK)]} { source $::env(REPAIR_HOOK) }

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_stage detail_route_extracted

# The estimates before routing still miss the extraction by up to 0.15 ns of hold on a few short
# paths, so the last hold margin is laid on the extracted wires themselves.
repair_routed_timing \
    -rounds $::env(ROUTED_REPAIR_ROUNDS) \
    -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -setup_margin $::env(ROUTED_SETUP_MARGIN) \
    -extract_args [list -ext_model_file $::env(EXTRACTION_RULES)] \
    -route_args [list -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1]]

# A level may change cells on the routed layout before it is saved, in one script of its settings
if {[info exists ::env(ROUTED_ECO)]} { source $::env(ROUTED_ECO) }

save_stage

detailed_route -check_only -output_drc $::env(REPORTS)/route_repair.check.rpt
set violations [llength [regexp -all -inline -line {^violation type} [read [set channel [open $::env(REPORTS)/route_repair.check.rpt]]]]]
close $channel
set antennas [check_antennas -report_file $::env(REPORTS)/route_repair.antenna.rpt]
puts "router violations: $violations, antenna violations: $antennas"

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_stage route_repair
