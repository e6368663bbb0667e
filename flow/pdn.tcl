# Power grid: Metal1 rails, straps above them, and Metal5 straps across every SRAM's supply pins

source flow/load.tcl

# Supply nets of the cells, the SRAMs and the partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, and straps on the upper layers that are also the level's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYERS)
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
set below Metal1
foreach {layer width pitch offset} $::env(PDN_CORE_STRAPS) {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_core_ring
    add_pdn_connect -grid core -layers [list $below $layer]
    set below $layer
}

# SRAM grids. The supply pins run upright on Metal4 and are split along the macro (VDD! near the
# signal pins, VDDARRAY! beyond), so the Metal5 pitch is short enough to cross both parts.
lassign $::env(PDN_SRAM_STRAPS) layer width spacing pitch offset
define_pdn_grid -name sram -macro -cells $::env(PDN_SRAM_CELLS) -grid_over_boundary
add_pdn_stripe -grid sram -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers [list Metal4 $layer]
add_pdn_connect -grid sram -layers [list $layer [lindex $::env(PDN_CORE_STRAPS) 0]]

# Partition grids: their own straps are joined from above
if {$::env(PDN_BLOCK_CELLS) ne ""} {
    define_pdn_grid -name blocks -macro -cells $::env(PDN_BLOCK_CELLS) -grid_over_boundary
    add_pdn_connect -grid blocks -layers $::env(PDN_BLOCK_CONNECT)
}

pdngen -failed_via_report $::env(REPORTS)/pdn.failed_vias.txt

# The level's own additions to the grid
if {[info exists ::env(PDN_EXTRA)]} { source $::env(PDN_EXTRA) }

# Each supply net is one connected grid
check_power_grid -net VDD -floorplanning -error_file $::env(REPORTS)/pdn.VDD.errors.txt
check_power_grid -net VSS -floorplanning -error_file $::env(REPORTS)/pdn.VSS.errors.txt

# Every supply shape of every SRAM has a via from the straps above it
set cuts {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set via [$wire getTechVia]
            if {$via eq "NULL"} { set via [$wire getBlockVia] }
            if {[[$via getBottomLayer] getName] ne "Metal4"} continue
            dict lappend cuts [$net getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
}
set missed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [[$iterm getNet] getName]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {[$layer getName] ne "Metal4"} continue
            set joined 0
            foreach cut [dict get $cuts $net] {
                lassign $cut x0 y0 x1 y1
                if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} { set joined 1; break }
            }
            if {!$joined} {
                puts "no via on [$inst getName]/[[$iterm getMTerm] getName] at ([expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}])"
                incr missed
            }
        }
    }
}
if {$missed} { error "$missed SRAM supply shapes have no via" }

report_stage pdn
save_stage
