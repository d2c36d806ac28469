# Lulo-SCE sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 96000                       # ceiling: twice the planned 48,000 standard cells

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signal routing M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 3.0       # per macro, for IR analysis
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_256x32 = 3.0

# Clocks: core 1.06 GHz and APB 100 MHz in func, both 100 MHz in scan shift

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# Ports: streams to the adjacent DMA, APB and interrupt, scan

[[timing.port]]
name = ["luma_*", "tile_*", "res_*", "desc_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput: cycles per changed tile, from the workload's FIGURE tile_cycles line

[[goal]]
figure = "bench_tile_cycles"
max = 18000

# Outline fixed at RTL freeze: 54% utilization at 1.4:1 gives a core of
# 195.426 x 139.59 um in a die of 199.746 x 143.91 um (28,745.4 um2)

[[goal]]
figure = "die_area_um2"
max = 28746
