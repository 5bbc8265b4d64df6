include = "signoff/ldpc_engine.limits.toml"
design = "designs/ldpc_engine.json"
patience = 4

[files]
synth = "build/ldpc_engine/synth/1_synth.v"
odb = "build/ldpc_engine/final.odb"
gds = "build/ldpc_engine/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "ldpc_part"
lef = "build/ldpc_part/views/ldpc_part.lef"
gds = "build/ldpc_part/final.gds"
lib = { slow = "build/ldpc_part/views/ldpc_part_slow.lib", typical = "build/ldpc_part/views/ldpc_part_typical.lib", fast = "build/ldpc_part/views/ldpc_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ldpc_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_engine.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldpc_engine.capture.sdc"]

# The stitch feeds each entry lockup latch from the last flop of the top's
# own segment instead of from scan_in, so its D pin is held as well. In
# func the latch reaches only the partitions' scan inputs.
[[inserted]]
hold = { scan_en = 0, "u_test_clock_unit/*g_entry*/D" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout database after placement, and the stitch puts the top's segment between scan_in and each chain's entry lockup latch"

# Port budgets beyond the streams' and the AHB port's. Every pin has the
# BUFx4 driver and the 4 fF load of the limits. In func the scan ports take
# the streams' budgets, except scan_out, which leaves from a falling edge.
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.222]
load_ff = 4

# In the test modes the tester drives and strobes every pin against
# clk_test, with a quarter of the test cycle outside.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clock-domain crossings in func. In the test modes every register runs on
# clk_test, and the reset pins bypass their synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized into both clock domains by two flip-flops in reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so that the tester drives every reset against clk_test"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs/request_q*", "u_ahb_regs/acknowledge_q*"]
reason = "register handshake: request from clk_fabric to clk_core and acknowledge back, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs/index_q*", "u_ahb_regs/write_q*", "u_ahb_regs/wdata_q*", "u_ahb_regs/core_rdata_q*"]
reason = "address, direction and write data are held while the request is high, and the read data while the acknowledge is high"

# AHB-Lite slave inputs that the register port does not need: it answers
# every burst as single transfers, ignores protection, and treats BUSY as
# IDLE, so only HTRANS[1] is read.
[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "the register port answers each NONSEQ or SEQ transfer on its own, reads HTRANS[1] only (BUSY is taken as IDLE) and has no use for HBURST and HPROT, as the interface's port table says"

# scan lockup latches between the levels' phases
[[allow]]
what = "latch"
names = ["u_test_clock_unit/g_lockup*"]
reason = "lockup latches hold each chain's bit across the phase step between two levels in shift"

# Coverage points that no input reaches. The hold arms of the phase counters
# in llr_ingress and decision_egress and the stall hold of part_sequencer are
# not reached either, but an exclusion by their text would also take live
# code, so they stay in uncovered.txt.
[[coverage.exclude]]
module = "rotator"
text = ["if (bypass_add) begin"]
reason = "the schedule reads each state column at least 7 cycles after its previous read, so the hazard unit always bypasses from the copy register and never from the add register"
