# Sign-off of musanze_enc, one flat block
include = ["signoff/musanze_enc.limits.toml", "$bumps"]
design = "design.json"

# feed points of the bumps, from flow/bumps.tcl
[vars]
bumps = "signoff/musanze_enc.bumps.toml"

[files]
synth = "build/musanze_enc/1_synth.v"
def = "build/musanze_enc/final.def"
gds = "build/musanze_enc/final.gds"

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# The kit's macro views carry power of their own, which sign-off would add
# to the specified macro power, so the flow makes copies without it.
[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/musanze_enc/views/fakeram_256x64.lib", typical = "build/musanze_enc/views/fakeram_256x64.lib", fast = "build/musanze_enc/views/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/musanze_enc/views/fakeregfile_128x64.lib", typical = "build/musanze_enc/views/fakeregfile_128x64.lib", fast = "build/musanze_enc/views/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

# The functional ports keep their budgets in the shift mode too, where the
# specification gives none, so that every port stays constrained there.
[[timing.port]]
name = ["s_axis_pix_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["m_axis_enc_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# scan ports, a fifth of the shift period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan inputs in the functional and BIST modes, where only the chain heads'
# scan-data pins load them, with the pixel input's budget.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.45]

# Directed runs beyond the bench's twelve, from the same testbench: counter
# reads across the fabric and core resets, CTRL.ENABLE over a core reset,
# the frame start after a core reset or BIST, and MBIST_STATUS across a core
# reset. The project's own bench_netlist runs them on the netlists too.
[[extra_bench]]
top = "musanze_enc_tb"
files = ["tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_128x64.sv", "tb/musanze_enc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ahb_snapshot_cut", "+test=ahb_snapshot_core", "+test=ahb_write_behind", "+test=reset_enable", "+test=reset_frame_start", "+test=bist_frame_start", "+test=bist_status_reset +sram_fault=u_mem_s0b1"]

# structure of the final netlist
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and hclk"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave answers every transfer with OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CTRL has one writable field, in bit 0, so the other write-data bits reach no register, and htrans[0] only tells SEQ from NONSEQ, which the slave treats alike"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ack_q", "u_ahb.core_up_q", "u_ahb.ctrl_enable_q", "u_ahb.fence_ack_q", "u_ahb.fence_q", "u_ahb.req_q", "u_mbist.bist_sel_q", "u_mbist.done_q", "u_tap.bist_req_q"]
reason = "counter handshake and its fence after the fabric reset, core status, BIST select (STATUS bit 1, timed in func) and CTRL.ENABLE between clk and hclk, the BIST request from tck and BIST done from clk, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.snapshot_q"]
to = ["u_ahb.rdata_q"]
reason = "the counter snapshot holds still while the acknowledge is high, and hclk takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.result_q"]
to = ["u_tap.dr_q"]
reason = "the BIST fail bits change only at the clk edge at which done rises and have no reset, and the TAP captures them ANDed with its synchronized done, which is high only while they stand still"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.bist_req_q", "u_tap.dr_q", "u_tap.ir_q", "u_tap.ir_shift_q", "u_tap.state_q", "u_tap.tdo_q"]
reason = "trst_n clears the TAP's own flip-flops asynchronously, as IEEE 1149.1 requires with TCK stopped; it is released while TCK is stopped or with TMS high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset pin reaches only the three flip-flops of the reset synchronizer while scan_mode is 0; its scan-mode bypasses are the instantiated AO22 cells in reset_sync"

# Outline at RTL freeze: the die's bounding box of 204.66 um by 204.66 um
# that 53% starting utilization of the L core gave (the L itself is
# 36,257 um2). A later layout may not grow it.
[[goal]]
figure = "die_area_um2"
max = 41886
