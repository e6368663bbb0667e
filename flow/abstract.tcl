# Views of the placed partition for the top: its LEF abstract, and a timing model of one corner.
# One corner per session, since with several loaded every view takes the slow clock-to-output.

source flow/load.tcl

estimate_parasitics -placement
if {$::env(ABSTRACT_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(ABSTRACT_LIB)
