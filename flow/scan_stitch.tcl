# Scan chains stitched by place: flops of one clock domain follow each other in a U through their
# strip of the core, and a chain that passes into another domain does so through a lockup latch.

source flow/load.tcl

set scan_masters [lmap {plain scan} $::env(SCAN_TWINS) { set scan }]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver NULL
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set source [$inst findITerm $::env(CLOCK_GATE_CLOCK_PIN)]
        if {$source eq "NULL"} {
            foreach pin [$inst getITerms] { if {[$pin isInputSignal]} { set source $pin; break } }
        }
        set net [$source getNet]
    }
    error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine through bands of the given height, northwards or southwards
proc serpentine {flops band direction} {
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set row [expr {$y / $band}]
        if {$direction eq "south"} { set row [expr {-$row}] }
        lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Flops by domain; the first stages of synchronizers are marked, since no chain may end on one
set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set domain [clock_root [$inst findITerm $::env(FLOP_CLOCK_PIN)]]
    dict lappend flops $domain $inst
}
set first_stages {}
foreach pattern $::env(SYNC_FIRST_STAGES) {
    foreach inst [$block getInsts] { if {[string match $pattern [$inst getName]]} { lappend first_stages [$inst getName] } }
}

# Domains in strips by x, then cut into chains of equal length. The largest domain stands between the
# others, so that every crossing in a chain is one that the constraints bound between it and another.
set domains [lmap entry [lsort -integer -index 1 [lmap domain [dict keys $flops] { list $domain [llength [dict get $flops $domain]] }]] { lindex $entry 0 }]
set largest [lindex $domains end]
set domains [linsert [lrange $domains 0 end-1] [expr {[llength $domains] / 2}] $largest]
set ordered {}
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
foreach domain $domains {
    set members [lsort -integer -index 0 [lmap flop [dict get $flops $domain] { list [lindex [centre $flop] 0] $flop }]]
    set members [lmap entry $members { lindex $entry 1 }]
    set half [expr {[llength $members] / 2}]
    lappend ordered {*}[serpentine [lrange $members 0 [expr {$half - 1}]] $band north]
    lappend ordered {*}[serpentine [lrange $members $half end] $band south]
}
set chain_ports $::env(SCAN_CHAIN_PORTS)
set count [expr {[llength $chain_ports] / 2}]
set total [llength $ordered]
puts "synchronizer first stages, kept off chain ends: [llength $first_stages]"
puts "$total scan flops in [dict size $flops] clock domains ([join [lmap d [dict keys $flops] { format "%s %d" $d [llength [dict get $flops $d]] }] {, }]), $count chains"

set lockup_master [[ord::get_db] findMaster $::env(LOCKUP_LATCH)]

# A net that drives nothing goes, with its driver and, in turn, whatever fed only that driver
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} { return }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { return }
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} { return }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] { remove_unloaded $input }
}

set tie_master [[ord::get_db] findMaster $::env(TIE_HIGH)]
set lockups 0

proc net_of_output {inst} {
    set pin [$inst findITerm $::env(FLOP_OUTPUT_PIN)]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lrange $chain_ports [expr {2 * $chain}] [expr {2 * $chain + 1}]] in_port out_port
    set members [lrange $ordered [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

    # A chain starts in the largest domain, the one its scan input is timed against in function,
    # so that no path runs from a scan input straight into another clock's flop
    set first_domain [clock_root [[lindex $members 0] findITerm $::env(FLOP_CLOCK_PIN)]]
    set last_domain [clock_root [[lindex $members end] findITerm $::env(FLOP_CLOCK_PIN)]]
    if {$first_domain ne $largest && $last_domain eq $largest} { set members [lreverse $members] }

    # No lockup latch may follow a synchronizer's first stage, whose output must feed its second
    # stage alone: a first stage just ahead of a change of domain trades places with the flop
    # before it in its own domain
    for {set index 1} {$index < [llength $members]} {incr index} {
        set here [lindex $members $index]
        set before [lindex $members [expr {$index - 1}]]
        if {[clock_root [$here findITerm $::env(FLOP_CLOCK_PIN)]] eq [clock_root [$before findITerm $::env(FLOP_CLOCK_PIN)]]} continue
        if {[$before getName] ni $first_stages} continue
        set swap [expr {$index - 2}]
        while {$swap >= 0 && [[lindex $members $swap] getName] in $first_stages} { incr swap -1 }
        if {$swap < 0} { error "chain $chain has no flop to trade with [$before getName]" }
        set other [lindex $members $swap]
        set members [lreplace $members $swap $swap $before]
        set members [lreplace $members [expr {$index - 1}] [expr {$index - 1}] $other]
    }

    # The last flop must not be a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [[lindex $members $last] getName] in $first_stages} { incr last -1 }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set port [$block findBTerm $in_port]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block $in_port]
        $port connect $previous
    }
    set previous_domain ""
    foreach flop $members {
        set domain [clock_root [$flop findITerm $::env(FLOP_CLOCK_PIN)]]
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            # Lockup latch, open while the launching clock is low
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
            lassign [centre $launcher] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$launcher findITerm $::env(FLOP_CLOCK_PIN)] getNet]
            set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$lockups"]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set high [odb::dbNet_create $block "scan_lockup_high_${chain}_$lockups"]
            [$tie findITerm $::env(TIE_HIGH_PIN)] connect $high
            [$latch findITerm RESET_B] connect $high
            set previous [odb::dbNet_create $block "scan_lockup_q_${chain}_$lockups"]
            [$latch findITerm Q] connect $previous
            incr lockups
        }
        set data [$flop findITerm $::env(SCAN_DATA_PIN)]
        if {[$data getNet] ne "NULL"} { $data disconnect }
        $data connect $previous
        set previous [net_of_output $flop]
        set previous_domain $domain
        set launcher $flop
    }

    # The chain's end takes over the scan output from its tie-off, and the tie with any buffers
    # that synthesis or repair put after it goes
    set port [$block findBTerm $out_port]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL"} { remove_unloaded $old }
    $port connect $previous
    puts "chain $chain: $in_port -> [llength $members] flops -> $out_port, ends on [[lindex $members end] getName]"
}
puts "lockup latches: $lockups"

report_stage stitch
save_stage
