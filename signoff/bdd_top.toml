include = ["signoff/bdd_top.limits.toml", "signoff/bdd_top.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/bdd_top/1_synth.v"
odb = "build/bdd_top/6_final.odb"
gds = "build/bdd_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bdd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bdd_top.sdc"]

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the band's chains, their lock-up latches and the scan-enable tree are stitched after global placement, and the tile chains are joined behind them"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each band chain ends in a lock-up latch, open while the clock is low, so that the first tile's chain takes the bit half a period later"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "bdd_tile"
lef = "build/bdd_tile/views/bdd_tile.lef"
gds = "build/bdd_tile/6_final.gds"
lib = { slow = "build/bdd_tile/views/bdd_tile_slow.lib", typical = "build/bdd_tile/views/bdd_tile_typical.lib", fast = "build/bdd_tile/views/bdd_tile_fast.lib" }
report = "build/signoff/bdd_tile/report.json"

[power]
workload = "test=peak"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# the four-state reset check must see an output register that reset no longer clears
[[fault]]
patch = "tests/faults/report_output_no_reset.patch"
command = "python3 tests/xcheck/run_xcheck.py"
says = "XCHECK FAIL"
