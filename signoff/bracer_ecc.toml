include = "signoff/bracer_ecc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# the kit's memories, with models of their own from the Liberty pins
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/bracer_ecc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/bracer_ecc_shift.sdc"]

# clocks from the same drivers as the data
[[timing.port]]
name = ["mclk", "hclk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# resets are sampled once in their own domain
[[timing.port]]
name = ["mrst_n", "hrst_n"]
modes = ["func"]
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"

# interrupt, a register output on hclk
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_pct = [0.0, 40.0]
load_ff = 5.0

# scan ports are functional inputs and outputs too; scan_en is held at 0
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# every port in scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[crossing]]
scheme = "synchroniser"
from = ["mrst_q", "hrst_q"]
to = ["u_regs.u_mrst_sync.stage1", "u_regs.u_hrst_sync.stage1"]
modes = ["func"]
reason = "each domain's registered reset reaches the other through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_cfg_link.request", "u_regs.u_cfg_link.readback", "u_regs.u_cfg_link.acknowledge", "u_regs.u_cfg_link.readback_done", "u_regs.u_cfg_link.cfg_applied", "u_regs.u_cfg_link.mclk_ready", "u_regs.u_cfg_link.applied[44]"]
to = ["u_regs.u_cfg_link.u_request_sync.stage1", "u_regs.u_cfg_link.u_answer_sync.stage1"]
reason = "request, read-back and acknowledge of the configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cfg_link.transfer", "u_regs.u_cfg_link.applied"]
reason = "configuration words held from request to acknowledge, loaded only after the synchronized request or read-back"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_log_fifo.write_gray", "u_regs.u_log_fifo.read_gray"]
reason = "Gray-coded pointers of the error log"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_log_fifo.g_entry*"]
reason = "error log entries, read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_*_count.gray"]
reason = "Gray-coded event counters, seen in hclk a few cycles late"

# every register access completes in one cycle with an OKAY response
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave has no error response: unmapped addresses read 0 and ignore writes, so HRESP is always OKAY"

# inputs that the register map does not need
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word-aligned 32-bit words with at most 16 bits defined: byte address bits, transfer size, the SEQ/NONSEQ bit and the upper write-data half are not used"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
