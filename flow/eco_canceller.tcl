# Release 1.1 of the partition: PCTRL bit 17 notch_hold, on spare clusters 2, 3, 4 and 11

# u_cr_slave.notch_hold
set notch_hold [new_net u_cr_slave.notch_hold]
reconnect spare_2_flop0 Q $notch_hold

# Its load, from wdata_pin[17] on a write of PCTRL. Synthesis puts this register behind the
# clock gate of freeze, and the spare flop stays on the free clock so that the tree is
# unchanged: the load is the gate's enable (_01869_) and freeze's select, taken from net1357
# because _01992_ already drives eight loads.
set load_n [new_net notch_hold_load_n]
reconnect spare_3_nand2_1 A [find_net _01869_]
reconnect spare_3_nand2_1 B [find_net net1357]
reconnect spare_3_nand2_1 Y $load_n
set load [new_net notch_hold_load]
reconnect spare_3_inv_1 A $load_n
reconnect spare_3_inv_1 Y $load
set next [new_net notch_hold_next]
reconnect spare_3_mux2_1 S $load
reconnect spare_3_mux2_1 A0 $notch_hold
reconnect spare_3_mux2_1 A1 [net_of {u_cr_slave.wdata_pin[17]$_DFF_P_} Q]
reconnect spare_3_mux2_1 X $next
reconnect spare_2_flop0 D $next

# u_sequencer.notch_hold, copied at each channel start with the select of u_sequencer.freeze
set copy [new_net u_sequencer.notch_hold]
set copy_next [new_net notch_hold_copy_next]
reconnect spare_2_flop1 Q $copy
reconnect spare_2_mux2_1 S [find_net net2049]
reconnect spare_2_mux2_1 A0 $copy
reconnect spare_2_mux2_1 A1 $notch_hold
reconnect spare_2_mux2_1 X $copy_next
reconnect spare_2_flop1 D $copy_next

# Read-back in cr_rdata[17] at address 0. _01995_ is the inverse of the address-0 select
# _02046_, which already drives eight loads, so the mux's inputs are swapped.
set read_value [new_net cr_rdata_17_value]
reconnect spare_4_mux2_1 S [find_net _01995_]
reconnect spare_4_mux2_1 A0 $notch_hold
reconnect spare_4_mux2_1 A1 [find_net _02186_]
reconnect spare_4_mux2_1 X $read_value
reconnect _15246_ A1 $read_value

# keep_a = bypass || freeze || notch_hold: _03452_ is its inverse without notch_hold
set keep_a [new_net keep_a_without_hold]
set keep_a_n [new_net keep_a_n]
reconnect spare_11_inv_1 A [find_net _03452_]
reconnect spare_11_inv_1 Y $keep_a
reconnect spare_11_nor2_1 A $keep_a
reconnect spare_11_nor2_1 B $copy
reconnect spare_11_nor2_1 Y $keep_a_n
reconnect _16512_ C $keep_a_n
reconnect _16579_ C $keep_a_n
