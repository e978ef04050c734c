kind = "block"
kit = "asap7"

# planned 50,000 placed instances; ceiling at twice the estimate, which also holds four lanes
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for ir analysis, the 1.0 GHz figures scaled to a 0.9 ns clock
[power.macro_mw]
fakeregfile_64x64 = 1.67
fakeram7_256x32 = 1.34

# functional clocks
[[timing.clock]]
name = ["mclk"]
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["mclk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# dfi read data from the phy at the die edge
[[timing.port]]
name = ["dfi_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"

# command-time lookup
[[timing.port]]
name = ["lk_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# read return to the fabric
[[timing.port]]
name = ["rr_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ahb-lite slave on hclk
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# four lanes: 64 B per cycle at 0.9 ns, against the DDR5-7200 channel's 57.6 GB/s
[[goal]]
figure = "bench_min_read_gbps"
min = 71.1

# latency without contention, input register to output register, in mclk cycles
[[goal]]
figure = "bench_max_first_pass_cycles"
max = 10

[[goal]]
figure = "bench_max_retry_cycles"
max = 24

# drop-in for the released block: its outline, die 258.984 x 120.150 um
[[goal]]
figure = "die_area_um2"
min = 30800
max = 31120

[[goal]]
figure = "die_width_um"
min = 258.9
max = 259.1
