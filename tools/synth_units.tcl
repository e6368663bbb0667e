# The flow's synthesis of one level (tools/synth.tcl) for a count of its cells by unit. KEEP_MODULES=1
# keeps every module where it stands. REGISTER_POLICY=free lets synthesis drop and join registers,
# which the flow forbids, so that registers.txt shows which ones are spare.

if {$::env(KEEP_MODULES)} {
    set_keep_hierarchy -all -in_place
}

if {$::env(REGISTER_POLICY) eq "free"} {
    rename set_register_policy flow_set_register_policy
    proc set_register_policy {policy} { flow_set_register_policy free }
    rename set_keep_registers {}
    proc set_keep_registers {} {}
} elseif {$::env(REGISTER_POLICY) ne "keep"} {
    error "REGISTER_POLICY is keep or free, not $::env(REGISTER_POLICY)"
}

# A class for every register bit of the source; the netlist stays the same
rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize {*}$args -removed $::env(OUT_DIR)/registers.txt
}

source [file join [file dirname [info script]] synth.tcl]
