# Netlist of a checkpoint, for the equivalence check

source flow/load.tcl

write_verilog $::env(OUT)
