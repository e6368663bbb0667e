# Clock tree, then setup and hold repair at the slow and fast corners on the propagated clocks

source flow/load.tcl

# A level may set the router's own repair options, in one script of its settings
if {[info exists ::env(REPAIR_HOOK)]} { source $::env(REPAIR_HOOK) }

estimate_parasitics -placement

# Clock nets at double width and spacing against crosstalk, which sign-off timing does not model,
# unless a level sets CLOCK_NDR=0
set clock_ndr [expr {![info exists ::env(CLOCK_NDR)] || $::env(CLOCK_NDR)}]
if {$clock_ndr} {
    create_ndr -name clock_double -width $::env(CLOCK_NDR_WIDTH) -spacing $::env(CLOCK_NDR_SPACING)
}

# Cells of the tree, where a level names them
set tree_cells {}
foreach {option setting} {-buf_list CTS_BUF_LIST -root_buf CTS_ROOT_BUF -sink_clustering_buffer CTS_SINK_BUF} {
    if {[info exists ::env($setting)]} { lappend tree_cells $option $::env($setting) }
}

# The cell library's fanout limit binds the tree too, so sink clusters stay within it
clock_tree_synthesis \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -max_skew $::env(CTS_MAX_SKEW) \
    {*}$tree_cells \
    -apply_ndr none
if {$clock_ndr} { assign_ndr -ndr clock_double -all_clocks }

# Delay at a clock's root that brings the middle of its sinks' latency, blocks' own included, to the
# insertion asked for. Cells go in one at a time after the port: the first of CLOCK_DELAY_CELLS while
# more than CLOCK_DELAY_COARSE is missing, then the last until the middle is within half a step of
# the aim.
proc latency_middle {clock corner} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -corner $corner -include_internal_latency
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s+([-\d.]+)\s+([-\d.]+) latency$} $text -> low high]} { error "no latency of $clock in:\n$text" }
    expr {($low + $high) / 2.0}
}

if {[info exists ::env(CLOCK_LATENCY_AIM)]} {
    set corner [lindex $::env(CORNERS) 0]
    set coarse [lindex $::env(CLOCK_DELAY_CELLS) 0]
    set fine [lindex $::env(CLOCK_DELAY_CELLS) end]
    foreach {clock aim} $::env(CLOCK_LATENCY_AIM) {
        set port [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
        set bterm [$block findBTerm $port]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        estimate_parasitics -placement
        set before [latency_middle $clock $corner]
        set middle $before
        set step 0.0
        set count 0
        while {$middle + $step / 2.0 < $aim} {
            set cell [expr {$aim - $middle > $::env(CLOCK_DELAY_COARSE) ? $coarse : $fine}]
            insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell \
                -buffer_name ${clock}_delay_$count -net_name ${clock}_delay_net_$count -location [list $x $y]
            estimate_parasitics -placement
            set last $middle
            set middle [latency_middle $clock $corner]
            set step [expr {$middle - $last}]
            incr count
            if {$step <= 0.0} { error "a delay cell at the root of $clock added no latency" }
        }
        puts [format "root delay of %s: %d cells, latency middle %.3f ns to %.3f ns (aim %s ns)" $clock $count $before $middle $aim]
    }
    if {$clock_ndr} { assign_ndr -ndr clock_double -all_clocks }
}
report_cts -out_file $::env(REPORTS)/clock_tree.cts.rpt

# Port budgets count from the tree's mean arrival once it is built, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_other_modes

# A level may rework the tree before timing repair, in one script of its settings
if {[info exists ::env(CLOCK_TREE_HOOK)]} { source $::env(CLOCK_TREE_HOOK) }

estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency > $::env(REPORTS)/clock_tree.latency.rpt
report_stage clock_tree
save_stage
