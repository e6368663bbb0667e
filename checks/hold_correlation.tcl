# Hold slack of every endpoint at the fast corner, for correlating the flow's parasitics with the
# extraction. PARASITICS is placement, global_routing or a SPEF pattern with %s for the corner;
# CORNERS lists the corners loaded in the session, the fast one last.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

set corners $::env(CORNERS)
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set libs [list $::env(CELL_LIB_[string toupper $corner]) {*}$::env(MACRO_LIBS_[string toupper $corner])]
    foreach lib $libs {
        if {[llength $corners] > 1} { read_liberty -corner $corner $lib } else { read_liberty $lib }
    }
}
if {[file extension $::env(IN)] eq ".odb"} { read_db $::env(IN) } else { read_def $::env(IN) }

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_extraction_rules_file -flow $::env(EXTRACTION_RULES)

switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default {
        foreach corner $corners {
            set spef [format $::env(PARASITICS) $corner]
            if {[llength $corners] > 1} { read_spef -corner $corner $spef } else { read_spef $spef }
        }
    }
}

# Endpoints and clock arrival at their flops, fast corner
set fast [lindex $corners end]
set corner_args [expr {[llength $corners] > 1 ? [list -corner $fast] : {}}]
set out [open $::env(OUT) w]
puts $out "endpoint,slack,arrival,required"
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint {*}$corner_args] {
    set pin [get_full_name [get_property $path endpoint]]
    puts $out [format "%s,%.4f,%.4f,%.4f" $pin [get_property $path slack] [get_property $path arrival] [get_property $path required]]
}
close $out
puts "worst hold slack at $fast: [format %.4f [sta::worst_slack -min {*}$corner_args]] ns"
