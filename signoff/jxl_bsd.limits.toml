# jxl_bsd: VarDCT block-size decision engine, flat on ASAP7
kind = "block"
kit = "asap7"

# Planned size is about 48,000 placed cells; synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 2

# Static IR drop is judged at the slow corner, with 3 mW for each tile-buffer macro
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0

# Signals on M1 to M7; the grid ties to the chip's M8 and M9 straps
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional mode: core clock 1.0 GHz, APB clock 100 MHz, asynchronous
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.2]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.2]

# APB ports, timed against pclk
[[timing.port]]
name = "p*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Stream ports: the transform engine abuts the block, the entropy coder sits across the encoder
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan shift: every port at the budget of the other 100 MHz interface
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# 4K at 30 frames/s: 60 x 34 tiles a frame, so at most 16,339 core cycles a tile
[[goal]]
figure = "bench_tile_cycles"
max = 16339

# Square outline at 52% starting utilization, frozen with the RTL: 177.12 um core on the 2.16 um grid, 181.44 um die
[[goal]]
figure = "die_area_um2"
max = 32921
