# Power of a stage's layout at the typical corner, from the bench's activity in one dump

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_def $::env(IN)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics: the final layout's extraction, or before routing the estimate from the placement
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(RC_FILE)
    estimate_parasitics -placement
}

# Activity. The dump names the cells' pins; a pin that it leaves out would count at the default
# activity, so a count above the limit fails the run.
read_vcd -scope $::env(SCOPE) $::env(VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set pins 0
set missing ""
foreach {line source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
    incr pins $count
    if {$source eq "unannotated"} { set missing $count }
}
if {$missing eq "" || $pins == 0} { error "no count of unannotated pins in:\n$annotation" }

report_power -digits 4 > $::env(REPORT)

# Instances, and the level's own cells without its partitions, whose views carry no power
set scene [lindex [sta::scenes] 0]
set table [open $::env(INSTANCES) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set own {0 0 0 0}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    set power [sta::instance_power $inst $scene]
    puts $table "[get_full_name $inst]\t$cell\t[join $power \t]"
    if {$cell ni $::env(BLOCK_CELLS)} { set own [lmap sum $own part $power { expr {$sum + $part} }] }
}
close $table

# Figures in mW: the own cells' totals, then report_power's groups
set name $::env(NAME)
set summary [open $::env(SUMMARY) w]
foreach figure {internal switching leakage} value [lrange $own 0 2] {
    puts $summary [format "FIGURE %s%s_power_mw %.4f" $name $figure [expr {$value * 1000}]]
}
puts $summary [format "FIGURE %spower_mw %.4f" $name [expr {[lindex $own 3] * 1000}]]
foreach group {sequential combinational clock macro pad} {internal switching leakage total} [lrange [sta::design_power $scene] 4 end] {
    puts $summary [format "FIGURE %s%s_power_mw %.4f" $name $group [expr {$total * 1000}]]
}
puts $summary [format "FIGURE %sunannotated_pins %d (of %d pins)" $name $missing $pins]
close $summary
puts [read [set channel [open $::env(SUMMARY)]]][close $channel]

set limit [expr {$::env(MISSING_LIMIT) / 100.0 * $pins}]
if {$missing > $limit} {
    puts "FAIL: $missing of $pins pins have no activity from $::env(VCD) under $::env(SCOPE), more than $::env(MISSING_LIMIT) %"
    exit 1
}
