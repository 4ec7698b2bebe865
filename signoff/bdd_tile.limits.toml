# bdd_tile: the port tile, a hardened partition placed eight times in bdd_top.
# Port budgets of the partition are the project's own, derived in its plan from the top's.

kind = "block"
kit = "asap7"

# about 26,000 instances estimated; a ceiling of twice that
cells = 52000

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

# 3% per rail at 1.25 times the peak workload is 2.4% at the workload's own power,
# shared as 0.6% for the tile and 1.8% for the top
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

# throughput: 24 symbols per valid cycle, lowest port of the peak workload
[[goal]]
figure = "bench_symbols_per_cycle"
min = 24.0

# latency from the word that holds the delimiter's last bit to the realigned word
[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# outline at RTL freeze: the 3:2 rectangle that 52% starting utilization of the
# synthesized cells (with their scan flops) gives, 8,462.8 um2 as built; rounding only
[[goal]]
figure = "die_area_um2"
max = 8500
