# bdd_top: eight bdd_tile instances, eight grant-table SRAMs and the top's own logic.

kind = "block"
kit = "asap7"

# about 15,000 instances of its own estimated; a ceiling of twice that
cells = 30000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["pclk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# APB, asynchronous to the core, 4.0 ns in and out
[[timing.port]]
name = ["apb_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# equalizer inputs, from the abutting neighbor
[[timing.port]]
name = ["eq*"]
modes = ["func"]
input_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"

# FEC decoder outputs
[[timing.port]]
name = ["fec*"]
modes = ["func"]
output_ns = [0.0, 0.42]
load_ff = 4.0

# MAC grant and report streams, across the die
[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# clocks and resets
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 5.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 24.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# outline at RTL freeze: the tile column (eight tiles at the 52% tile outline, seven
# channels under 10 um, port buffer strips) under the SRAM band, 96,206.7 um2 as built
[[goal]]
figure = "die_area_um2"
max = 96700
