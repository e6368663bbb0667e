# Retired: the release 1.1 change of the top as mapped onto the top's layout of commit 57389e0
# (release 1.0.1's), whose gate names it uses. The repaired top of the later commits has other
# gate names, and flow/eco_channelizer.tcl maps the same change onto it; this file is kept for
# that layout and is read by neither the build nor CI. To run it, check out commit 57389e0.
# Release 1.1 of the top: the ID reads 0x43484E02, on spare cluster 21

# _16099_ selects the ID at address 0. Bit 0 falls: its a21oi loses that term to the
# cluster's tie-low. Bit 1 rises: its inverted value is forced low at address 0.
set low [net_of spare_21_tie_low L_LO]
reconnect _32845_ B1 $low

set bit_1 [new_net id_bit_1_n]
reconnect spare_21_mux2_1 S [find_net _16099_]
reconnect spare_21_mux2_1 A0 [find_net _16114_]
reconnect spare_21_mux2_1 A1 $low
reconnect spare_21_mux2_1 X $bit_1
reconnect _32872_ A2 $bit_1
