# Gate-level netlists of a final layout, without and with its supply ports, fill cells left out

source checks/load_final.tcl

set fill [lmap master [get_lib_cells $::env(FILL_CELLS)] { get_name $master }]
if {![llength $fill]} { fail "no fill cells match $::env(FILL_CELLS)" }
write_verilog -remove_cells $fill $::env(OUT)
write_verilog -include_pwr_gnd -remove_cells $fill $::env(OUT_SUPPLY)
puts "netlists of [[ord::get_db_block] getName]: $::env(OUT), $::env(OUT_SUPPLY)"
