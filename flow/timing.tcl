# Timing of the final layout in one mode at one corner, on extracted parasitics and propagated clocks

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_def $::env(IN)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set reports $::env(REPORTS)/final_$::env(MODE)_$::env(CORNER)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $reports.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
report_clock_latency > $reports.latency.rpt

set summary [open $reports.summary.txt w]
puts $summary "mode $::env(MODE), corner $::env(CORNER)"
puts $summary "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $summary "total negative setup slack [format %.3f [sta::total_negative_slack -max]] ns"
puts $summary "worst hold slack [format %.3f [sta::worst_slack -min]] ns"
puts $summary "total negative hold slack [format %.3f [sta::total_negative_slack -min]] ns"
puts $summary "slew, capacitance and fanout violations [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"
close $summary
puts [read [set channel [open $reports.summary.txt]]][close $channel]
