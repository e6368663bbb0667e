# Filler cells in every gap of the rows, joined to the supplies

source flow/load.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage
extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_stage fill
