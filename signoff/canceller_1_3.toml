# Canceller partition, release 1.3: the 130 MHz grade with less power, what the implementation gives
# the sign-off.
# The grade's partition with its own clock tree, laid out in build/release_1_3 (make VARIANT=1.3).
include = "signoff/canceller_1_3.limits.toml"
design = "designs/canceller_130.json"

[vars]
build = "build/release_1_3"

[files]
synth = "$build/canceller/1_synth.v"
def = "$build/canceller/final.def"
gds = "$build/canceller/final.gds"

# Modes: the constraints take the core_clk period of the 130 MHz grade as CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/canceller_func.sdc"]
vars = { CORE_PERIOD = "7.692" }

[[mode]]
name = "shift"
sdc = ["constraints/canceller_shift.sdc"]
vars = { CORE_PERIOD = "7.692" }

# Port budgets of the partition: the top's route takes 65% of the period on either side
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The top's SRAMs, which the bench around the partition instantiates
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

# The partition's reset is resynchronized inside; in test mode the synchronizer passes the port
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer"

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

# The pin order in doc/pins is written from the final DEF of release 1.0, and release 1.3's must be
# the same, so that it drops into the same floorplan
[[rebuilt]]
committed = "doc/pins/canceller_pins.csv"
built = "$build/canceller/pin_order.csv"
