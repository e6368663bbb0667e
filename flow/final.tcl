# Final database, DEF and netlist of the filled layout, then its figures on extracted parasitics

source flow/load.tcl

# The database goes out before extraction, which drops the router's patches
save_stage
write_verilog -remove_cells [lmap master [get_lib_cells $::env(FILL_CELLS)] { get_name $master }] [file rootname $::env(OUT)].v

detailed_route -check_only -output_drc $::env(REPORTS)/final.check.rpt
set violations [llength [regexp -all -inline -line {^violation type} [read [set channel [open $::env(REPORTS)/final.check.rpt]]]]]
close $channel
set antennas [check_antennas -report_file $::env(REPORTS)/final.antenna.rpt]
puts "router violations: $violations, antenna violations: $antennas"

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_stage final
