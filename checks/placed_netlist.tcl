# Netlist of a placed level from its DEF, for the checks that run before the level is routed

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(IN)
write_verilog $::env(OUT)
