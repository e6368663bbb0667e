# Views of the partition for the top: its LEF abstract, and a timing model of one corner.
# One corner per session, since with several loaded every view takes the slow clock-to-output.

# A routed partition is timed on its built tree, so the port budgets count from its mean arrival
if {$::env(SPEF) ne ""} { set ::clock_tree_built 1 }
source flow/load.tcl

if {$::env(SPEF) ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
if {$::env(ABSTRACT_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(ABSTRACT_LIB)
