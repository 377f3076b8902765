# Koblenz-EFOV: the specification's limits for efov at REVISION 0x02, the metal-only
# change on the base layers of release 1.2. The same limits as the block's own.

kind = "block"
kit = "asap7"
cells = 170000                      # ceiling: twice the planned 85,000 placed cells

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry the power straps and pins

[power]
macro_mw.fakeram7_256x256 = 4.0     # each frame bank
macro_mw.fakeram_256x64 = 1.5       # each tile buffer

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.727                   # 1.375 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 5.0                     # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "rclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# ---------------------------------------------------------------- port budgets, functional mode
[[timing.port]]
name = ["frm_*", "tli_*", "tlo_*"]  # frame and tile streams
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "dsc_*"                      # tile request descriptors
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = ["reg_*", "irq_*"]           # register port and interrupt, on rclk
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ---------------------------------------------------------------- port budgets, scan
[[timing.port]]
name = "scan_*"                     # scan ports in every mode
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"                          # every port in scan shift
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ---------------------------------------------------------------- drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ---------------------------------------------------------------- throughput and latency, from the testbench workload
[[goal]]
figure = "bench_ingest_cycles"      # 2048 beats of a frame at one beat per cycle
max = 2048

[[goal]]
figure = "bench_search_cycles"      # last beat to search done: 262,144/LANES, so 16,384 at LANES = 16 and 8,192 at 32
max = 16384

[[goal]]
figure = "bench_mosaic_cycles"      # one mosaic pass
max = 56000

[[goal]]
figure = "bench_warp_latency_cycles"  # coordinate issue to tile-buffer write, worst pixel
max = 17

# ---------------------------------------------------------------- outline
[[goal]]
figure = "die_area_um2"             # frozen outline, 304.452 x 204.390 um = 62,226.9 um2 (3:2 core at 63% starting utilization)
min = 62226
max = 62228
