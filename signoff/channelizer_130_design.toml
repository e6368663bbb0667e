# Channelizer top level, 130 MHz grade (release 1.2): what the implementation gives the sign-off,
# shared by the grade's configurations. Release 1.0's top with core_clk at 7.692 ns, laid out in
# build/grade_130 (make GRADE=130) on the partition's grade views.
include = "signoff/channelizer_130.limits.toml"
design = "designs/channelizer_130.json"
patience = 10

[vars]
build = "build/grade_130"
views = "$build/canceller/abstract"

[files]
synth = "$build/channelizer/1_synth.v"
def = "$build/channelizer/final.def"
gds = "$build/channelizer/final.gds"

# Supply taps: five per rail on TopMetal2, at 10, 30, 50, 70 and 90% of the die width, on the
# straps nearest the horizontal centre line (written by flow/power_taps.tcl)
[power]
sources.VDD = [["TopMetal2", 614.69, 597.56], ["TopMetal2", 1844.06, 597.56], ["TopMetal2", 3073.44, 597.56], ["TopMetal2", 4302.82, 597.56], ["TopMetal2", 5532.19, 597.56]]
sources.VSS = [["TopMetal2", 614.69, 567.56], ["TopMetal2", 1844.06, 567.56], ["TopMetal2", 3073.44, 567.56], ["TopMetal2", 4302.82, 567.56], ["TopMetal2", 5532.19, 567.56]]

# Modes: the constraints take the core_clk period of the 130 MHz grade as CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/channelizer_func.sdc"]
vars = { CORE_PERIOD = "7.692" }

[[mode]]
name = "shift"
sdc = ["constraints/channelizer_shift.sdc"]
vars = { CORE_PERIOD = "7.692" }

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

# The hardened partition, from its own grade flow, and its passed grade run
[[macro]]
name = "canceller"
lef = "$views/canceller.lef"
gds = "$build/canceller/final.gds"
lib = { slow = "$views/canceller_slow.lib", typical = "$views/canceller_typ.lib", fast = "$views/canceller_fast.lib" }
report = "build/signoff/canceller_130/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL passes the partitions' chains and ties the top's own low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dc_rst_n", "rg_rst_n"]
modes = ["func"]
reason = "each reset port enters its own synchronizer; the core reset's assertion is synchronized too"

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

# Crossings between the three clock domains
[[crossing]]
scheme = "synchroniser"
from = ["u_dc_fifo.read_gray", "u_dc_fifo.drop_toggle", "u_reg_bridge.port_req", "u_reg_bridge.core_busy", "u_reg_bridge.core_done"]
reason = "the read pointer in Gray code, the drop toggle and the bridge's request, busy and done levels, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_dc_fifo.write_gray"]
stages = 3
gated_by = ["u_dc_fifo.u_dc_reset_core.q"]
reason = "the write pointer in Gray code, each bit through three flops, which the dc reset's copy on the read side clears at a core_clk edge; one stage more than that copy, so the read side is cleared no later than it can act on the pointer's clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_dc_reset_sync.synced"]
to = ["u_dc_fifo.u_dc_reset_core.meta"]
reason = "the dc reset reaches the read side of the input FIFO through a two-flop synchronizer, whose output clears the read side synchronously, at a core_clk edge"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.held_n"]
reason = "the top's core reset enters the write side's reset synchronizer in the input FIFO, which clears the write pointer, the drop toggle and the read pointer's synchronizer at once while the same reset clears the read side; the FIFO words are written only out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_dc_fifo.words"]
to = ["u_dc_fifo.smp_data"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.port_addr", "u_reg_bridge.port_write", "u_reg_bridge.port_wdata"]
to = ["u_reg_bridge.reg_addr", "u_reg_bridge.reg_write", "u_reg_bridge.reg_wdata"]
reason = "request fields, held by the port side while its request is up and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.rdata"]
to = ["u_reg_bridge.rg_rdata"]
reason = "read data, loaded only when the register file answers an access and held from then until the port side has lowered its request, through a core reset too, since the bridge keeps a done access; taken by the port side on the synchronized done"

[[crossing]]
scheme = "other"
from = ["u_rg_reset_sync.synced", "u_dc_fifo.words"]
to = ["scan_out"]
reason = "in function a scan output carries the last flop of its chain, which nothing reads; scan_en is 0 and the chains only shift in shift mode, where every clock port is the one test clock"

# Lockup latches where a top chain passes from one clock domain to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock domains on the scan chains, open while the launching clock is low"

# The pin order in doc/pins is written from the final DEF of release 1.0, and the grade's must be
# the same, so that it drops into the same floorplan
[[rebuilt]]
committed = "doc/pins/channelizer_pins.csv"
built = "$build/channelizer/pin_order.csv"
