# Parasitics of a placed level estimated from its placement, with the flow's wire settings

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_def $::env(IN)
read_sdc $::env(SDC)
source $::env(RC_FILE)
estimate_parasitics -placement -spef_file $::env(OUT)
