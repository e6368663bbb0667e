# Final layout of a level in OpenROAD: its DEF, the timing views of one corner and that corner's parasitics

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
if {[info exists ::env(CELL_LIB)]} {
    read_liberty $::env(CELL_LIB)
    foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
}
read_def $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc area_of {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}
}

# A cell with signal pins, as against fill and decap
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { return 1 }
    }
    return 0
}
