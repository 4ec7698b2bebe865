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
hold = { scan_en = 0, scan_mode = 0, "bdd_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the band's chains, their lock-up latches and the scan-enable tree are stitched after global placement, and the tile chains are joined behind them; a tile reads its scan_in pins only while scan_en is high, so those pins, now driven by the band's chains, are held in the comparison"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each band chain ends in a lock-up latch, open while the clock is low, so that the first tile's chain takes the bit half a period later"

# fields that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "APB accesses are word aligned, and the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "the slave takes a transfer from apb_sel alone, in its setup phase, so the access phase's enable adds nothing"

[[allow]]
what = "unread_input"
names = ["mac_gnt_data[3]", "mac_gnt_data[4]", "mac_gnt_data[5]", "mac_gnt_data[6]", "mac_gnt_data[7]",
         "mac_gnt_data[10]", "mac_gnt_data[11]", "mac_gnt_data[14]", "mac_gnt_data[15]",
         "mac_gnt_data[33]", "mac_gnt_data[34]", "mac_gnt_data[35]", "mac_gnt_data[36]", "mac_gnt_data[37]",
         "mac_gnt_data[38]", "mac_gnt_data[39]", "mac_gnt_data[40]",
         "mac_gnt_data[58]", "mac_gnt_data[59]", "mac_gnt_data[60]", "mac_gnt_data[61]", "mac_gnt_data[62]",
         "mac_gnt_data[63]"]
reason = "a grant word carries port, frame number, profile, start word and length, and its other bits are ignored"

[[allow]]
what = "constant_output"
names = ["mac_rpt_data[3]", "mac_rpt_data[4]", "mac_rpt_data[5]", "mac_rpt_data[6]", "mac_rpt_data[7]",
         "mac_rpt_data[53]", "mac_rpt_data[54]", "mac_rpt_data[55]", "mac_rpt_data[56]", "mac_rpt_data[57]",
         "mac_rpt_data[58]", "mac_rpt_data[59]", "mac_rpt_data[60]", "mac_rpt_data[61]", "mac_rpt_data[62]",
         "mac_rpt_data[63]"]
reason = "a report word carries the port in bits 2:0 and the tile's hit word in bits 52:8, and its other bits are zero"

# APB and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_apb_bridge.acknowledge"]
reason = "the APB slave and the core bridge exchange a four-phase request and acknowledge, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_addr", "u_apb_slave.request_write", "u_apb_slave.request_wdata"]
reason = "the slave holds address, direction and write data from before it raises the request, and the bridge loads them on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_rdata", "u_apb_bridge.response_error"]
reason = "the bridge loads read data and error on the edge that raises the acknowledge and keeps them, outside its reset, until the next access completes, so they are stable whenever the slave loads them on the synchronised acknowledge, also when a core reset clears the acknowledge while it crosses"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset is synchronised into both clocks, so that either one alone holds both sides of the bridge"

[[crossing]]
scheme = "static"
from = ["u_tile*.hit_data[41]"]
reason = "the tile holds bit 41 of its hit word at 0 at a delimiter length of 24, so its timing model has no clock arc for it and the register that takes it never changes"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "bdd_tile"
lef = "build/bdd_tile/views/bdd_tile.lef"
gds = "build/bdd_tile/6_final.gds"
lib = { slow = "build/bdd_tile/views/bdd_tile_slow.lib", typical = "build/bdd_tile/views/bdd_tile_typical.lib", fast = "build/bdd_tile/views/bdd_tile_fast.lib" }
report = "build/signoff/bdd_tile/report.json"

# The clock-gate and tile pin checks look inside the design, which the design's own bench may not do,
# so they are bound in by a second bench that runs the same cases. It runs under coverage and mutants.
[[extra_bench]]
top = "bdd_tb"
files = ["tb/bdd_tb.sv", "tb/bdd_gate_checks.sv"]
plusargs = ["+test=peak", "+test=idle", "+test=partial", "+test=windows", "+test=config", "+test=gaps",
            "+test=timing", "+test=ring", "+test=resets", "+test=apb", "+test=reports", "+test=frames"]

[power]
workload = "test=peak"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# the four-state reset check must see an output register that reset no longer clears
[[fault]]
patch = "tests/faults/report_output_no_reset.patch"
command = "python3 tests/xcheck/run_xcheck.py"
says = "XCHECK FAIL"
