# Checks of the top shared by both revisions: modes, macros, ports,
# crossings and coverage.
[[mode]]
name = "func"
sdc = ["constraints/trk_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/trk_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/trk_top_mbist.sdc"]

# The SRAMs' simulation models are the kit's behavioural core, with a read
# bit that the testbench can hold stuck to see the memory test fail.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_512x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_256x32_model.sv"]

[[macro]]
name = "trk_part"
lef = "$build/trk_part/views/trk_part.lef"
gds = "$build/trk_part/final/trk_part.gds"
report = "$build/signoff/trk_part/report.json"
lib = { slow = "$build/trk_part/views/trk_part_slow.lib", typical = "$build/trk_part/views/trk_part_typ.lib", fast = "$build/trk_part/views/trk_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the layout flow after synthesis"

# Ports outside the specification's budgets: every port in shift, the scan
# ports in the other modes, the AXI and dump ports in capture, and aclk_phase.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "aclk_phase"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["smp_*", "dump_*", "s_axi_*", "irq", "tap_tms", "tap_tdi", "tap_tdo"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "dump_*"
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["capture"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name = "smp_*"
modes = ["capture"]
input_ns = [0.0, 2.8]

# In capture the TAP runs on clk and its tdo flop launches on the falling
# edge, so the tester strobes the TAP ports at a fifth of the period.
[[timing.port]]
name = ["tap_tms", "tap_tdi", "tap_tdo"]
modes = ["capture"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the AXI protection bits carry no meaning for this slave and are ignored, as the interface states"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through the two-flop synchronizer on clk in trk_clk_rst"

# With scan_mode at 1 the bypass multiplexers take rst_n straight to every
# flop, to the partitions' rst_n pins and to the SRAM wrappers' handover flops.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in scan mode the reset bypass hands every reset to the tester, which drives rst_n as a test input, so no synchronizer is wanted there"

[[crossing]]
scheme = "reset"
from = ["tap_trst_n"]
reason = "asserted asynchronously and released through the two-flop synchronizer on tck in trk_clk_rst"

# memory test handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start_toggle"]
reason = "the start toggle from tck is taken into clk by a two-flop synchronizer in trk_mbist"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "the done level from clk is taken into tck by a two-flop synchronizer in trk_tap"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_mode"]
reason = "the mode bits are written on the same falling edge of tck as the start toggle and stay unchanged until the next start, so they are read only behind the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
reason = "the fail bits change only at a start and while a test runs, never at a core reset, and they are set before done rises; the TAP copies them on tck one edge after its synchronized done rises, when they have been still for two tck periods, and a capture reads only that copy, which is dropped when the synchronized done falls or the TAP starts a test"

# A top chain can end on a TAP flop. In functional mode the scan outputs are
# not read, so the tck data on them has no receiver.
[[crossing]]
scheme = "other"
from = ["u_tap.*"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "a scan output carries the last flop of its chain, which may be on tck, and scan outputs are read only in shift, where the TAP runs on clk"

# state machines whose register takes only the codes of its enum
[[coverage.exclude]]
module = "trk_axi"
text = ["default: begin"]
reason = "the 3-bit state register is reset to IDLE and loaded only with the five codes of its enum, so no input reaches codes 5 to 7 and the default arm"

[[coverage.exclude]]
module = "trk_regs"
text = ["default: begin"]
reason = "the 3-bit state register is reset to IDLE and loaded only with the five codes of its enum, so no input reaches codes 5 to 7 and the default arm"
