# Detailed route, then its rule and antenna checks

source flow/load.tcl

detailed_route \
    -output_drc $::env(REPORTS)/detail_route.drc.rpt \
    -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1]

detailed_route -check_only -output_drc $::env(REPORTS)/detail_route.check.rpt
set violations [llength [regexp -all -inline -line {^violation type} [read [set channel [open $::env(REPORTS)/detail_route.check.rpt]]]]]
close $channel
set antennas [check_antennas -report_file $::env(REPORTS)/detail_route.antenna.rpt]
puts "router violations: $violations, antenna violations: $antennas"

# The database goes out before extraction, which drops the router's patches
save_stage
extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_stage detail_route
