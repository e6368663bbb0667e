# Canceller plan: SRAMs along the north edge, notch state in the south-west corner, ports along the rest of the south edge

proc only_instance_of {master_name} {
    set found [instances_of $master_name]
    if {[llength $found] != 1} { error "expected one instance of $master_name, found [llength $found]" }
    return [lindex $found 0]
}

set weight_ram [only_instance_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set reference_ram [only_instance_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set notch_ram [only_instance_of RM_IHPSG13_1P_256x48_c2_bm_bist]
lassign [size_of $weight_ram] weight_width weight_height
lassign [size_of $reference_ram] reference_width reference_height
lassign [size_of $notch_ram] notch_width notch_height
lassign $::env(MACRO_HALO) halo_x halo_y

# North edge, pins facing south. The reference SRAM takes the north-west corner and the weight SRAM
# follows it, so the MAC lanes under the weight SRAM's pins lie over the middle of the port stretch.
place_macro -macro_name [$reference_ram getName] -orientation R0 -exact \
    -location [list $core_left [expr {$core_top - $reference_height}]]
set weight_x [on_grid [expr {$core_left + $reference_width + $::env(MACRO_GAP)}] $site_width]
place_macro -macro_name [$weight_ram getName] -orientation R0 -exact \
    -location [list $weight_x [expr {$core_top - $weight_height}]]

# South-west corner, flipped so that its pins face north towards the notch logic
place_macro -macro_name [$notch_ram getName] -orientation MX -exact -location [list $core_left $core_bottom]

foreach inst [list $reference_ram $weight_ram $notch_ram] { $inst setPlacementStatus FIRM }

# Ports on the south edge east of the notch SRAM. The clock and reset sit at the middle of the die,
# the bins come in west of them towards the notch and reference logic, and the channel, register and
# test ports leave east of them, under the weight SRAM and the MAC lanes.
set pin_spacing $::env(PIN_SPACING)
set stretch_from [expr {$core_left + $notch_width + $halo_x}]
set stretch_to [expr {$core_right - $pin_spacing}]
set middle [on_grid [expr {$die_width / 2}] $::env(TRACK_X_PITCH)]
if {$middle < $stretch_from + $pin_spacing} { error "the die's middle lies beside the notch SRAM" }

set clock_ports [ports_of {core_clk rst_n}]
set west_ports [ports_of {bin_valid bin_ready bin_frame bin_pos* bin_data*}]
set east_ports [ports_of {ch_valid ch_ready ch_index* ch_data* cr_req cr_write cr_addr* cr_wdata* cr_ack cr_rdata* scan_en test_mode scan_in* scan_out*}]

place_pin_row $clock_ports south [expr {$middle - $pin_spacing}] [expr {$middle + $pin_spacing}]
place_pin_row $west_ports south $stretch_from [expr {$middle - 2 * $pin_spacing}]
place_pin_row $east_ports south [expr {$middle + 2 * $pin_spacing}] $stretch_to
check_pins_placed
