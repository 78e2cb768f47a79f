[[mode]]
name = "func"
sdc = ["constraints/isopod_hmb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isopod_hmb_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after synthesis; scan_en and test_mode are 0 in functional mode"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "host addresses are 64-byte aligned, so their low six bits are always 0"

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_awlen", "axi_awid", "axi_arid[3]"]
reason = "every burst has two beats, every write uses ID 5 and read IDs run from 0 to 4, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["req0_offset[0]", "req0_offset[1]", "req0_offset[2]", "req0_offset[3]", "req1_offset[0]", "req1_offset[1]", "req1_offset[2]", "req1_offset[3]", "req2_offset[0]", "req2_offset[1]", "req2_offset[2]", "req2_offset[3]", "req3_offset[0]", "req3_offset[1]", "req3_offset[2]", "req3_offset[3]"]
reason = "an access is one aligned 16-byte word, so offset bits 3:0 are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch, open while its launching clock is low, sits wherever a scan chain passes from one clock to the other"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer and IDLE and BUSY both get OKAY, so only htrans[1] is read"

# Shift mode keeps the functional port budgets, drivers and loads.
[[timing.port]]
name = "req*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rsp*"
modes = ["shift"]
output_ns = [0.0, 0.445]
load_ff = 4

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan chain ends get 40% of the period outside in either mode.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 5

# Clocks, resets and test controls are driven like every other input.
[[timing.port]]
name = "core_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fabric_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

# Register handshake between fabric_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["cross_req"]
to = ["u_control.u_req_sync.meta"]
reason = "the AHB slave raises the request level and holds it until the acknowledge returns; it enters core_clk through the two-flop hmb_sync"

[[crossing]]
scheme = "synchroniser"
from = ["cross_ack"]
to = ["u_ahb_slave.u_ack_sync.meta"]
reason = "the core raises the acknowledge level and holds it while the request stays high; it enters fabric_clk through the two-flop hmb_sync"

[[crossing]]
scheme = "qualified"
from = ["cross_addr", "cross_write", "cross_wdata"]
to = ["u_control.captured_addr", "u_control.captured_write", "u_control.captured_wdata"]
reason = "address, write flag and write data are held by the fabric side from before the request rises until the acknowledge returns, and the core loads them through a clock gate enabled by the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["cross_rdata"]
to = ["ahb_hrdata"]
reason = "read data is held by the core from before the acknowledge rises until the next access, and the AHB slave loads it through a clock gate enabled by the synchronised acknowledge"

# Reset release
[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.meta", "u_fabric_reset.synced", "u_fabric_reset_core.meta", "u_fabric_reset_core.synced"]
modes = ["func"]
reason = "the fabric reset asserts asynchronously and is released through a two-flop reset synchroniser in each clock domain; the core copy clears no register and reaches the control unit only through the two-flop hmb_sync u_fabric_sync, so the capture sees it change on a core_clk edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the core reset synchronisers, so the pin drives every core reset register directly; the tester changes it only with the clocks stopped"

[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the fabric reset synchronisers, so the pin drives every fabric reset register directly; the tester changes it only with the clocks stopped"

# Scan chain end
[[crossing]]
scheme = "other"
from = ["ahb_hrdata[30]"]
to = ["scan_out"]
modes = ["func"]
reason = "chain 15 ends on a fabric_clk flop, which the stitch by location makes ahb_hrdata[30]; scan_out is read only in shift mode, where both clock ports carry the same tester clock, and is left unconnected in functional use"

# Behavioural models of the kit's SRAMs, which store writes exactly
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Activity for power: the steady window of the sustained workload
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
