PYTHON ?= python3
THREADS ?= 8
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?= --record

export TMPDIR := /tmp

.PHONY: test model-test bench bench-tile early plan-check cases xcheck signoff signoff-tile signoff-top own-checks views clean
.PHONY: signoff-tile-beside top-build signoff-top-beside own-checks-beside pictures release

# ci entry
test: model-test xcheck bench early plan-check

model-test:
	$(PYTHON) -m pytest model/tests -q

bench:
	$(SIGNOFF) run signoff/bdd_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top

bench-tile:
	$(SIGNOFF) run signoff/bdd_tile.toml --only lock,design,bench --out build/signoff/ci_tile

early: tile-place
	$(MAKE) -f flow/top.mk top-synth
	$(SIGNOFF) run signoff/bdd_tile.toml --early build/bdd_tile/3_place.odb --out build/signoff/early_tile
	$(SIGNOFF) run signoff/bdd_top.toml --early build/bdd_top/1_synth.v --out build/signoff/early_top

plan-check: tile-place
	$(PYTHON) flow/check_plan.py build/bdd_tile
	$(PYTHON) flow/check_plan.py build/bdd_tile --pins tests/cases/check_plan_wrong_side; test $$? -eq 1
	@echo "plan check: the wrong-side case was rejected, as it must be"

xcheck:
	$(PYTHON) tests/xcheck/run_xcheck.py

# Every level from its sources to GDS, sign-off of each, then the project's own checks. The tile's
# sign-off runs beside the top's build, which reads only the tile's views, and the own checks beside
# the top's sign-off, each on cores of its own. Each part runs even when an earlier one fails, and
# the target fails if any did. The tile's views, one session a corner, run three at a time on 4 threads
# each. Stage wall times go to build/stage_times.txt.
TIMED := flow/timed.sh build/stage_times.txt
signoff:
	status=0; \
	$(MAKE) -f flow/Makefile tile-gds TILE_CPUS=0-11 THREADS=12 || status=1; \
	$(MAKE) -j3 -f flow/Makefile tile-views TILE_CPUS=0-11 THREADS=4 || status=1; \
	$(MAKE) -k -j2 signoff-tile-beside top-build || status=1; \
	$(MAKE) -k -j2 signoff-top-beside own-checks-beside || status=1; \
	exit $$status

signoff-tile: tile-gds tile-views
	$(TIMED) signoff_tile $(SIGNOFF) run signoff/bdd_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/bdd_tile

signoff-top:
	$(MAKE) -f flow/top.mk top-gds top-sources
	$(TIMED) signoff_top $(SIGNOFF) run signoff/bdd_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/bdd_top

# the parallel parts of signoff, with their cores
signoff-tile-beside:
	$(TIMED) signoff_tile taskset -c 12-14 $(SIGNOFF) run signoff/bdd_tile.toml -j 3 $(SIGNOFF_FLAGS) --out build/signoff/bdd_tile

top-build:
	$(MAKE) -j1 -f flow/top.mk top-gds top-views top-sources THREADS=12 CPUS=0-11

signoff-top-beside:
	$(TIMED) signoff_top taskset -c 0-8 $(SIGNOFF) run signoff/bdd_top.toml -j 9 $(SIGNOFF_FLAGS) --out build/signoff/bdd_top

own-checks-beside:
	$(TIMED) own_checks $(MAKE) -j1 -k own-checks CHECKS_CPUS=9-11 CHECKS_THREADS=3 GL_CPUS=12-14 GL_THREADS=3

# The release bars, on the build and record of make signoff. The sign-off command compares their
# figures with the record, so they can't run in the run that writes it.
release:
	$(TIMED) release_tile taskset -c 12-14 $(SIGNOFF) run signoff/bdd_tile.toml -j 3 --release --out build/signoff/release_tile
	$(TIMED) release_top taskset -c 0-8 $(SIGNOFF) run signoff/bdd_top.toml -j 9 --release --out build/signoff/release_top

# both levels' hand-off views in one folder, each read back by its consumer against the sign-off
# and flat timing reports of make signoff
VIEWS := build/views
views: tile-gds tile-views
	$(MAKE) -f flow/top.mk top-gds top-views
	mkdir -p $(VIEWS)/pins
	cp build/bdd_top/6_final.gds $(VIEWS)/bdd_top.gds
	cp build/bdd_top/views/bdd_top.lef build/bdd_top/views/bdd_top.v build/bdd_top/views/bdd_top.spef $(VIEWS)/
	cp build/bdd_top/views/bdd_top_slow.lib build/bdd_top/views/bdd_top_slow_min.lib build/bdd_top/views/bdd_top_typical.lib build/bdd_top/views/bdd_top_fast.lib $(VIEWS)/
	cp build/bdd_top/views/bdd_top_func.sdc build/bdd_top/views/bdd_top_shift.sdc $(VIEWS)/
	cp build/bdd_tile/6_final.gds $(VIEWS)/bdd_tile.gds
	cp build/bdd_tile/views/bdd_tile.lef build/bdd_tile/views/bdd_tile.v build/bdd_tile/views/bdd_tile.spef $(VIEWS)/
	cp build/bdd_tile/views/bdd_tile_slow.lib build/bdd_tile/views/bdd_tile_slow_min.lib build/bdd_tile/views/bdd_tile_typical.lib build/bdd_tile/views/bdd_tile_fast.lib $(VIEWS)/
	cp build/bdd_tile/views/bdd_tile_func.sdc build/bdd_tile/views/bdd_tile_shift.sdc $(VIEWS)/
	cp flow/pins/*.txt $(VIEWS)/pins/
	@echo "views: $(VIEWS)"
	$(MAKE) -k views-check views-check-wrong CHECK_VIEWS_DIR=$(VIEWS)

# the project's own checks on the final netlists, and each of them on a planted fault
own-checks: xcheck checks checks-wrong gatelevel gatelevel-wrong

cases:
	$(PYTHON) tests/gen_cases.py

include flow/Makefile
include flow/checks/checks.mk
include flow/pictures/pictures.mk
include tests/gatelevel/gatelevel.mk
