include = "signoff/bdd_tile.limits.toml"
design = "designs/bdd_tile.json"

[files]
synth = "build/bdd_tile/1_synth.v"
odb = "build/bdd_tile/6_final.odb"
gds = "build/bdd_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bdd_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bdd_tile.sdc"]

# port budgets of the partition, derived from the top's in the specification
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["fec_*"]
modes = ["func"]
output_ns = [0.0, 0.43]
load_ff = 4.0

[[timing.port]]
name = ["frame_*", "grant_*", "cfg_*", "hit_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains, their lock-up latches and the scan-enable tree are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lock-up latch, open while the clock is low, so that the next tile's chain takes the bit half a period later"

# the fields are sized for the longest delimiter, 40 bits
[[allow]]
what = "constant_output"
names = ["hit_data[41]"]
reason = "the error count field holds up to 40 errors, and at 24 bits its top bit stays 0"

[[allow]]
what = "unread_input"
names = ["cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the pattern register takes 24 of the 32 write-data bits at a delimiter length of 24"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile holds no macro and no asynchronous reset, so nothing in it needs the scan mode; the port keeps the tile's scan bus the same as the top's"

# the bench drives the tile where it stands in the top, whose grant rings use this macro
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the same bench with the clock-gate and pin checks bound in, for coverage and mutants
[[extra_bench]]
top = "bdd_tb"
files = ["rtl/top/bdd_apb_bridge.sv", "rtl/top/bdd_apb_slave.sv", "rtl/top/bdd_frame_marker.sv", "rtl/top/bdd_grant_demux.sv",
         "rtl/top/bdd_grant_ring.sv", "rtl/top/bdd_grant_sequencer.sv", "rtl/top/bdd_regfile.sv", "rtl/top/bdd_report_collector.sv",
         "rtl/top/bdd_reset_ctrl.sv", "rtl/top/bdd_stats.sv", "rtl/top/bdd_tile_return.sv", "rtl/top/bdd_top.sv",
         "tb/bdd_tb.sv", "tb/bdd_gate_checks.sv"]
plusargs = ["+test=peak", "+test=idle", "+test=partial", "+test=windows", "+test=config", "+test=gaps",
            "+test=timing", "+test=ring", "+test=resets", "+test=apb", "+test=reports", "+test=frames"]

[power]
workload = "test=peak"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
