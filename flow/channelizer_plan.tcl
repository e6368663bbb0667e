# Channelizer plan: partitions in a row along the north edge, the SRAM strip along the south edge
# below them, the down-converter west, the demodulators east, and the core clock at the south middle

proc by_name {insts} {
    lmap entry [lsort -dictionary -index 0 [lmap inst $insts { list [$inst getName] $inst }]] { lindex $entry 1 }
}

# Partitions west to east by index, all in one orientation with their ports facing the strip
set partitions [by_name [instances_of $::env(PARTITION)]]
lassign [size_of [lindex $partitions 0]] partition_width partition_height
set partition_y [expr {$core_top - int(ceil($partition_height / $row_height)) * $row_height}]
set x [expr {$core_left + $::env(PARTITION_SIDE)}]
foreach partition $partitions {
    place_macro -macro_name [$partition getName] -orientation R0 -exact -location [list [on_grid $x $site_width] $partition_y]
    $partition setPlacementStatus FIRM
    set x [expr {$x + $partition_width + $::env(PARTITION_CHANNEL)}]
}

# SRAMs along the strip's south edge, flipped so that their pins face north. The PFB's history and
# coefficients lie west of the middle, with the down-converter FIFO beyond them at the west edge; the
# frame buffer lies east of the middle, towards the dealer lanes and the merger.
set middle [on_grid [expr {$die_width / 2}] $site_width]
set half_gap [expr {$::env(CLOCK_STRETCH) / 2}]
set west [concat [by_name [instances_of $::env(HISTORY_SRAM)]] [by_name [instances_of $::env(COEFFICIENT_SRAM)]]]
set east [by_name [instances_of $::env(FRAME_SRAM)]]
set x [expr {$middle - $half_gap}]
foreach sram [lreverse $west] {
    lassign [size_of $sram] width height
    set x [on_grid [expr {$x - $width}] $site_width]
    place_macro -macro_name [$sram getName] -orientation MX -exact -location [list $x $core_bottom]
    $sram setPlacementStatus FIRM
    set x [expr {$x - $::env(MACRO_GAP)}]
}
set west_end $x
set x [on_grid [expr {$middle + $half_gap}] $site_width]
foreach sram $east {
    lassign [size_of $sram] width height
    place_macro -macro_name [$sram getName] -orientation MX -exact -location [list $x $core_bottom]
    $sram setPlacementStatus FIRM
    set x [on_grid [expr {$x + $width + $::env(MACRO_GAP)}] $site_width]
}
set east_end $x

# Core clock and reset on the free stretch at the middle of the south edge, so the root goes north
set clock_ports [ports_of {core_clk core_rst_n}]
place_pin_row $clock_ports south [expr {$middle - $::env(PIN_SPACING)}] [expr {$middle + $::env(PIN_SPACING)}]

# Down-converter on the west edge and demodulators on the east edge, both level with the strip
set strip_top [expr {$partition_y - $::env(PIN_SPACING)}]
place_pin_row [ports_of {dc_clk dc_rst_n dc_valid dc_i* dc_q*}] west $core_bottom $strip_top
place_pin_row [ports_of {dm_valid dm_ready dm_tag* dm_data*}] east $core_bottom $strip_top

# Register port east of the frame buffer, next to the register file's corner of the strip;
# test ports west of the history SRAMs
place_pin_row [ports_of {rg_clk rg_rst_n rg_req rg_write rg_ack rg_addr* rg_wdata* rg_rdata*}] south \
    [expr {$east_end + $::env(PIN_SPACING)}] [expr {$core_right - $::env(PIN_SPACING)}]
place_pin_row [ports_of {scan_en test_mode scan_in* scan_out*}] south \
    [expr {$core_left + $::env(PIN_SPACING)}] [expr {$west_end - $::env(PIN_SPACING)}]

check_pins_placed
