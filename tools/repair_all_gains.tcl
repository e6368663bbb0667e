# laypnr: routed repair rounds that keep any gain (repair_routed_timing -all_gains, laypnr 0.25).
# On the 130 MHz tops of release 1.3.2 the routed repair undid its only round for too little gain
# (RCX-0912) with paths 0.1 to 0.19 ns short at the slow corner's extraction. Sourced as
# REPAIR_HOOK by flow/route_repair.tcl, after REPAIR_PRICE_HOOK where a level prices area too.
if {[info exists ::env(REPAIR_PRICE_HOOK)]} { source $::env(REPAIR_PRICE_HOOK) }
rename repair_routed_timing repair_routed_timing_rounds
proc repair_routed_timing {args} { repair_routed_timing_rounds -all_gains {*}$args }
