# Release 1.1 of the top: the ID reads 0x43484E02, on spare cluster 21

# _16105_ is low at address 0 alone. Bit 0 falls: the NAND of its inverted terms (_32858_) takes
# the cluster's tie-high in place of the ID term _16105_. Bit 1 rises: the inverted value that its
# last gate (_32875_) takes on A2 is forced low at address 0 by the cluster's mux.
set high [net_of spare_21_tie_high L_HI]
set low [net_of spare_21_tie_low L_LO]
reconnect _32858_ D $high

set bit_1 [new_net id_bit_1_n]
reconnect spare_21_mux2_1 S [find_net _16105_]
reconnect spare_21_mux2_1 A1 [find_net _16113_]
reconnect spare_21_mux2_1 A0 $low
reconnect spare_21_mux2_1 X $bit_1
reconnect _32875_ A2 $bit_1
