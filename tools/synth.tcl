# Synthesis of one level, driven by the Makefile's environment

set design  $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# Libraries: the cells set the units, so they come before the macros
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef -library $lef }

# Cells left to layout, and scan flops, which the scan stage swaps in for plain ones
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate* sg13g2_sdfrbp*}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Sources from the level's file list
proc read_file_list {list} {
    set files {}
    set includes {}
    set channel [open $list]
    foreach line [split [read $channel] "\n"] {
        regsub {(//|#).*$} $line {} line
        foreach word $line {
            if {[string match +incdir+* $word]} {
                foreach dir [lrange [split $word +] 2 end] { if {$dir ne ""} { lappend includes $dir } }
            } elseif {[string match -f $word] || [string match -F $word]} {
                error "nested file lists are not read: $list"
            } else {
                lappend files $word
            }
        }
    }
    close $channel
    return [list $files $includes]
}
lassign [read_file_list $::env(RTL_LIST)] files includes
set options [list -top $design]
foreach dir $includes { lappend options -include $dir }
foreach box $::env(BLACKBOXES) { lappend options -blackbox $box }
read_rtl {*}$options {*}$files

# Registers stay as written and hold the value of the source, for the RTL and equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates with a test enable, beside those that the RTL instantiates
set_clock_gating -cells sg13g2_slgcp_1

# The constraints take the grade's core_clk period from CORE_PERIOD
if {![info exists ::env(CORE_PERIOD)]} { error "CORE_PERIOD is not set: the constraints need the grade's core_clk period" }
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC)
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/$design.v
