# Channelizer top level, release 1.1: the function checks on the patched copy (make eco-function)
include = "signoff/channelizer.limits.toml"
design = "design.json"
patience = 10

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The partition is simulated as its patched RTL in these checks
[[macro]]
name = "canceller"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL passes the partitions' chains and ties the top's own low"

# The test_mode arms of the reset synchronizers act only in scan shift, which the scan shift
# simulation of the netlists exercises; no functional run sets test_mode.
[[coverage.exclude]]
module = "reset_sync"
text = ["test_mode ? rst_n_in : synced"]
reason = "test_mode bypasses the synchronizer only for scan shift, exercised by the scan shift simulation of the netlist"

[[coverage.exclude]]
module = "core_reset_sync"
text = ["test_mode ? 1'b0 : quiet_q", "test_mode ? rst_n_in : held_n"]
reason = "test_mode bypasses the synchronizer only for scan shift, exercised by the scan shift simulation of the netlist"
