# feed points: the bumps of the integration notes, 16 um pads in rows at 50 um, VDD and VSS
# alternating every 25 um, each pad taken on the m9 straps of its net that it covers, every 4 um
[power]
sources.VDD = [
    ["M9", 12.160, 29.060], ["M9", 12.160, 33.060], ["M9", 12.160, 37.060], ["M9", 12.160, 41.060], ["M9", 17.560, 29.060], ["M9", 17.560, 33.060], ["M9", 17.560, 37.060], ["M9", 17.560, 41.060], ["M9", 22.960, 29.060], ["M9", 22.960, 33.060], ["M9", 22.960, 37.060], ["M9", 22.960, 41.060],
    ["M9", 12.160, 79.060], ["M9", 12.160, 83.060], ["M9", 12.160, 87.060], ["M9", 12.160, 91.060], ["M9", 17.560, 79.060], ["M9", 17.560, 83.060], ["M9", 17.560, 87.060], ["M9", 17.560, 91.060], ["M9", 22.960, 79.060], ["M9", 22.960, 83.060], ["M9", 22.960, 87.060], ["M9", 22.960, 91.060],
    ["M9", 60.760, 29.060], ["M9", 60.760, 33.060], ["M9", 60.760, 37.060], ["M9", 60.760, 41.060], ["M9", 66.160, 29.060], ["M9", 66.160, 33.060], ["M9", 66.160, 37.060], ["M9", 66.160, 41.060], ["M9", 71.560, 29.060], ["M9", 71.560, 33.060], ["M9", 71.560, 37.060], ["M9", 71.560, 41.060],
    ["M9", 60.760, 79.060], ["M9", 60.760, 83.060], ["M9", 60.760, 87.060], ["M9", 60.760, 91.060], ["M9", 66.160, 79.060], ["M9", 66.160, 83.060], ["M9", 66.160, 87.060], ["M9", 66.160, 91.060], ["M9", 71.560, 79.060], ["M9", 71.560, 83.060], ["M9", 71.560, 87.060], ["M9", 71.560, 91.060],
    ["M9", 109.360, 29.060], ["M9", 109.360, 33.060], ["M9", 109.360, 37.060], ["M9", 109.360, 41.060], ["M9", 114.760, 29.060], ["M9", 114.760, 33.060], ["M9", 114.760, 37.060], ["M9", 114.760, 41.060], ["M9", 120.160, 29.060], ["M9", 120.160, 33.060], ["M9", 120.160, 37.060], ["M9", 120.160, 41.060],
    ["M9", 109.360, 79.060], ["M9", 109.360, 83.060], ["M9", 109.360, 87.060], ["M9", 109.360, 91.060], ["M9", 114.760, 79.060], ["M9", 114.760, 83.060], ["M9", 114.760, 87.060], ["M9", 114.760, 91.060], ["M9", 120.160, 79.060], ["M9", 120.160, 83.060], ["M9", 120.160, 87.060], ["M9", 120.160, 91.060],
    ["M9", 163.360, 29.060], ["M9", 163.360, 33.060], ["M9", 163.360, 37.060], ["M9", 163.360, 41.060], ["M9", 168.760, 29.060], ["M9", 168.760, 33.060], ["M9", 168.760, 37.060], ["M9", 168.760, 41.060], ["M9", 174.160, 29.060], ["M9", 174.160, 33.060], ["M9", 174.160, 37.060], ["M9", 174.160, 41.060],
    ["M9", 163.360, 79.060], ["M9", 163.360, 83.060], ["M9", 163.360, 87.060], ["M9", 163.360, 91.060], ["M9", 168.760, 79.060], ["M9", 168.760, 83.060], ["M9", 168.760, 87.060], ["M9", 168.760, 91.060], ["M9", 174.160, 79.060], ["M9", 174.160, 83.060], ["M9", 174.160, 87.060], ["M9", 174.160, 91.060],
    ["M9", 211.960, 29.060], ["M9", 211.960, 33.060], ["M9", 211.960, 37.060], ["M9", 211.960, 41.060], ["M9", 217.360, 29.060], ["M9", 217.360, 33.060], ["M9", 217.360, 37.060], ["M9", 217.360, 41.060], ["M9", 222.760, 29.060], ["M9", 222.760, 33.060], ["M9", 222.760, 37.060], ["M9", 222.760, 41.060],
    ["M9", 211.960, 79.060], ["M9", 211.960, 83.060], ["M9", 211.960, 87.060], ["M9", 211.960, 91.060], ["M9", 217.360, 79.060], ["M9", 217.360, 83.060], ["M9", 217.360, 87.060], ["M9", 217.360, 91.060], ["M9", 222.760, 79.060], ["M9", 222.760, 83.060], ["M9", 222.760, 87.060], ["M9", 222.760, 91.060],
]
sources.VSS = [
    ["M9", 36.560, 29.060], ["M9", 36.560, 33.060], ["M9", 36.560, 37.060], ["M9", 36.560, 41.060], ["M9", 41.960, 29.060], ["M9", 41.960, 33.060], ["M9", 41.960, 37.060], ["M9", 41.960, 41.060], ["M9", 47.360, 29.060], ["M9", 47.360, 33.060], ["M9", 47.360, 37.060], ["M9", 47.360, 41.060],
    ["M9", 36.560, 79.060], ["M9", 36.560, 83.060], ["M9", 36.560, 87.060], ["M9", 36.560, 91.060], ["M9", 41.960, 79.060], ["M9", 41.960, 83.060], ["M9", 41.960, 87.060], ["M9", 41.960, 91.060], ["M9", 47.360, 79.060], ["M9", 47.360, 83.060], ["M9", 47.360, 87.060], ["M9", 47.360, 91.060],
    ["M9", 85.160, 29.060], ["M9", 85.160, 33.060], ["M9", 85.160, 37.060], ["M9", 85.160, 41.060], ["M9", 90.560, 29.060], ["M9", 90.560, 33.060], ["M9", 90.560, 37.060], ["M9", 90.560, 41.060], ["M9", 95.960, 29.060], ["M9", 95.960, 33.060], ["M9", 95.960, 37.060], ["M9", 95.960, 41.060],
    ["M9", 85.160, 79.060], ["M9", 85.160, 83.060], ["M9", 85.160, 87.060], ["M9", 85.160, 91.060], ["M9", 90.560, 79.060], ["M9", 90.560, 83.060], ["M9", 90.560, 87.060], ["M9", 90.560, 91.060], ["M9", 95.960, 79.060], ["M9", 95.960, 83.060], ["M9", 95.960, 87.060], ["M9", 95.960, 91.060],
    ["M9", 139.160, 29.060], ["M9", 139.160, 33.060], ["M9", 139.160, 37.060], ["M9", 139.160, 41.060], ["M9", 144.560, 29.060], ["M9", 144.560, 33.060], ["M9", 144.560, 37.060], ["M9", 144.560, 41.060], ["M9", 149.960, 29.060], ["M9", 149.960, 33.060], ["M9", 149.960, 37.060], ["M9", 149.960, 41.060],
    ["M9", 139.160, 79.060], ["M9", 139.160, 83.060], ["M9", 139.160, 87.060], ["M9", 139.160, 91.060], ["M9", 144.560, 79.060], ["M9", 144.560, 83.060], ["M9", 144.560, 87.060], ["M9", 144.560, 91.060], ["M9", 149.960, 79.060], ["M9", 149.960, 83.060], ["M9", 149.960, 87.060], ["M9", 149.960, 91.060],
    ["M9", 187.760, 29.060], ["M9", 187.760, 33.060], ["M9", 187.760, 37.060], ["M9", 187.760, 41.060], ["M9", 193.160, 29.060], ["M9", 193.160, 33.060], ["M9", 193.160, 37.060], ["M9", 193.160, 41.060], ["M9", 198.560, 29.060], ["M9", 198.560, 33.060], ["M9", 198.560, 37.060], ["M9", 198.560, 41.060],
    ["M9", 187.760, 79.060], ["M9", 187.760, 83.060], ["M9", 187.760, 87.060], ["M9", 187.760, 91.060], ["M9", 193.160, 79.060], ["M9", 193.160, 83.060], ["M9", 193.160, 87.060], ["M9", 193.160, 91.060], ["M9", 198.560, 79.060], ["M9", 198.560, 83.060], ["M9", 198.560, 87.060], ["M9", 198.560, 91.060],
    ["M9", 236.360, 29.060], ["M9", 236.360, 33.060], ["M9", 236.360, 37.060], ["M9", 236.360, 41.060], ["M9", 241.760, 29.060], ["M9", 241.760, 33.060], ["M9", 241.760, 37.060], ["M9", 241.760, 41.060], ["M9", 247.160, 29.060], ["M9", 247.160, 33.060], ["M9", 247.160, 37.060], ["M9", 247.160, 41.060],
    ["M9", 236.360, 79.060], ["M9", 236.360, 83.060], ["M9", 236.360, 87.060], ["M9", 236.360, 91.060], ["M9", 241.760, 79.060], ["M9", 241.760, 83.060], ["M9", 241.760, 87.060], ["M9", 241.760, 91.060], ["M9", 247.160, 79.060], ["M9", 247.160, 83.060], ["M9", 247.160, 87.060], ["M9", 247.160, 91.060],
]

# the kit's memories, with models of their own from the Liberty pins
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro/fakeram7_256x32.sv"]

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
modes = ["func", "shift"]
reason = "each domain's registered reset reaches the other through a two-stage synchronizer, in capture as in function"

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
