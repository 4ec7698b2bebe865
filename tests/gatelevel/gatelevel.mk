PYTHON ?= python3
GL_BUILD := build/gatelevel
GL_CPUS ?= 12-14
GL_THREADS ?= 3
GL_PIN := taskset -c $(GL_CPUS)
GL_PYTHON := $(PYTHON) -B
GL_CELLS := $(GL_BUILD)/cells/asap7_cells.v
GL_TILE_NETLIST ?= build/bdd_tile/6_final.v
GL_TILE_SPEF ?= build/bdd_tile/6_final.spef
GL_TOP_FINAL := build/bdd_top/6_final.v
GL_TOP_PLACED := $(GL_BUILD)/placed/bdd_top.v
GL_TOP_NETLIST ?= $(if $(wildcard $(GL_TOP_FINAL)),$(GL_TOP_FINAL),$(GL_TOP_PLACED))
GL_TOP_SPEF ?= build/bdd_top/6_final.spef

# The flow's results are read as they stand and never rebuilt from here, so the targets below
# name none of them as a prerequisite. A missing one fails the check that needs it.

# until the top is routed, its netlist is written from the placed database
define gl_top_netlist
	@if [ "$(GL_TOP_NETLIST)" = "$(GL_TOP_PLACED)" ]; then \
	  mkdir -p $(dir $(GL_TOP_PLACED)); \
	  ODB=build/bdd_top/3_place.odb NETLIST=$(GL_TOP_PLACED) $(GL_PIN) openroad -exit -no_init -threads $(GL_THREADS) \
	    tests/gatelevel/write_netlist.tcl > $(dir $(GL_TOP_PLACED))write_netlist.log 2>&1 \
	    || { tail -5 $(dir $(GL_TOP_PLACED))write_netlist.log; exit 1; }; \
	  echo "top netlist written from build/bdd_top/3_place.odb, which has no routing yet"; \
	fi
endef

.PHONY: gatelevel scan-shift-tile scan-shift-top gatelevel-workloads power-shares sram-enable-rate
.PHONY: gatelevel-wrong scan-shift-wrong power-shares-wrong sram-enable-rate-wrong

gatelevel: scan-shift-tile scan-shift-top power-shares sram-enable-rate

$(GL_CELLS): tests/gatelevel/cell_models.py
	$(GL_PIN) $(GL_PYTHON) tests/gatelevel/cell_models.py $@

scan-shift-tile: $(GL_CELLS)
	$(GL_PIN) $(GL_PYTHON) tests/gatelevel/run_scan.py --level tile --tile-netlist $(GL_TILE_NETLIST) --jobs $(GL_THREADS)

scan-shift-top: $(GL_CELLS)
	$(gl_top_netlist)
	$(GL_PIN) $(GL_PYTHON) tests/gatelevel/run_scan.py --level top --tile-netlist $(GL_TILE_NETLIST) \
	  --top-netlist $(GL_TOP_NETLIST) --jobs $(GL_THREADS)

# peak, idle and partial from one gate-level model of the top with its eight tiles
gatelevel-workloads: $(GL_CELLS)
	$(gl_top_netlist)
	$(GL_PIN) $(GL_PYTHON) tests/gatelevel/run_workloads.py --tile-netlist $(GL_TILE_NETLIST) \
	  --top-netlist $(GL_TOP_NETLIST) --jobs $(GL_THREADS)

power-shares: gatelevel-workloads
	$(GL_PIN) $(GL_PYTHON) tests/gatelevel/power_shares.py --tile-spef $(GL_TILE_SPEF) --top-spef $(GL_TOP_SPEF) \
	  --jobs $(GL_THREADS)

sram-enable-rate: gatelevel-workloads
	$(GL_PIN) $(GL_PYTHON) tests/gatelevel/sram_enable_rate.py

# Each of these plants one fault in a copy and passes only when its check fails on that fault.
# The power and enable cases read the workloads that the last gatelevel-workloads run left.
gatelevel-wrong: scan-shift-wrong power-shares-wrong sram-enable-rate-wrong

# one scan flop in the middle of tile chain 3 with its scan enable tied low
scan-shift-wrong: $(GL_CELLS)
	$(GL_PIN) $(GL_PYTHON) tests/gatelevel/plant_fault.py scan-enable $(GL_TILE_NETLIST) $(GL_BUILD)/scan_wrong/planted/bdd_tile.v
	$(GL_PIN) $(GL_PYTHON) tests/gatelevel/run_scan.py --level tile --tile-netlist $(GL_BUILD)/scan_wrong/planted/bdd_tile.v \
	  --build $(GL_BUILD)/scan_wrong --jobs $(GL_THREADS) > $(GL_BUILD)/scan_wrong.log 2>&1; test $$? -eq 1
	grep -qx "scan_shift_tile FAIL: chain 3" $(GL_BUILD)/scan_wrong/report.txt
	@echo "scan shift: the tile with a scan enable tied low failed on chain 3 alone, as it must"

# the idle run's activity replaced by the peak run's
power-shares-wrong:
	$(GL_PIN) $(GL_PYTHON) tests/gatelevel/plant_fault.py idle-as-peak $(GL_BUILD)/workloads $(GL_BUILD)/power_wrong/workloads
	$(GL_PIN) $(GL_PYTHON) tests/gatelevel/power_shares.py --workloads $(GL_BUILD)/power_wrong/workloads \
	  --tile-spef $(GL_TILE_SPEF) --top-spef $(GL_TOP_SPEF) --build $(GL_BUILD)/power_wrong --jobs $(GL_THREADS) \
	  > $(GL_BUILD)/power_wrong.log 2>&1; test $$? -eq 1
	grep -q "^power_shares FAIL: .*idle is 100.00% of peak, over 15.0%" $(GL_BUILD)/power_wrong/report.txt
	@echo "power shares: an idle run equal to the peak was rejected, as it must be"

# a limit of 0.01% of cycles, under what the peak run's grant writes and reads need
sram-enable-rate-wrong:
	$(GL_PIN) $(GL_PYTHON) tests/gatelevel/sram_enable_rate.py --limit-pct 0.01 --build $(GL_BUILD)/sram_wrong \
	  > $(GL_BUILD)/sram_wrong.log 2>&1; test $$? -eq 1
	grep -q "^sram_enable_rate FAIL: .*8 grant tables over 0.01%" $(GL_BUILD)/sram_wrong/report.txt
	@echo "sram enable rate: the lowered limit was broken by every grant table, as it must be"
