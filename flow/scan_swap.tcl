# Scan flops: each plain flop becomes its scan twin, and every clock gate takes its test enable from scan_en.
# This runs before the power grid, after which the swap is not safe.

source flow/load.tcl

array set twin $::env(SCAN_TWINS)
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set db [ord::get_db]

# Flops, rebuilt under the same name with their pins on the same nets
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![info exists twin($plain)]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin($plain)] $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    [$inst findITerm $::env(SCAN_ENABLE_PIN)] connect $scan_enable
    incr swapped
}

# Clock gates: the test enable comes from scan_en, also where synthesis tied it off
set gates 0
foreach inst [instances_of $::env(CLOCK_GATE)] {
    set enable [$inst findITerm $::env(CLOCK_GATE_TEST_PIN)]
    set net [$enable getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} {
        $enable disconnect
        set rest [$net getITerms]
        if {[llength $rest] == 1 && [llength [$net getBTerms]] == 0} {
            set tie [[lindex $rest 0] getInst]
            if {[string match $::env(TIE_CELLS) [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
            }
        }
    }
    $enable connect $scan_enable
    incr gates
}

# Every flop must now be a scan flop on scan_en
set scan_masters [lmap {plain scan} $::env(SCAN_TWINS) { set scan }]
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists twin([$master getName])]} { error "[$inst getName] is still a plain flop" }
    if {[$master getName] in $scan_masters} {
        if {[[$inst findITerm $::env(SCAN_ENABLE_PIN)] getNet] ne $scan_enable} { error "[$inst getName] has no scan enable" }
        incr flops
    }
}
puts "scan flops swapped in: $swapped of $flops, clock gates joined to $::env(SCAN_ENABLE): $gates"

report_stage scan
save_stage
