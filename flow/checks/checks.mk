PYTHON ?= python3
OPENROAD ?= openroad
export FLOW_HOME ?= /opt/orfs/flow

CHECKS := flow/checks
CHECKS_BUILD := build/checks
CHECKS_CPUS ?= 4-5
CHECKS_THREADS ?= 2
CHECKS_PIN := taskset -c $(CHECKS_CPUS)
CHECKS_KIT := $(FLOW_HOME)/platforms/asap7
SRAM_LIBERTY := $(CHECKS_KIT)/lib/NLDM/fakeram_256x64.lib
KIT_CELL_LEFS := $(foreach vt,L R SL,$(CHECKS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(CHECKS_KIT)/lef/fakeram_256x64.lef
SLVT_LIMIT_PCT ?= 25

# inputs, the routed results of both levels
CHECK_TILE_NETLIST ?= build/bdd_tile/6_final.v
CHECK_TILE_ODB ?= build/bdd_tile/6_final.odb
CHECK_TILE_SPEF ?= build/bdd_tile/6_final.spef
CHECK_TILE_VIEWS ?= build/bdd_tile/views
CHECK_TOP_ODB ?= build/bdd_top/6_final.odb
CHECK_TOP_ROUTED_NETLIST ?= build/bdd_top/6_final.v
CHECK_TOP_ROUTED_SPEF ?= build/bdd_top/6_final.spef
CHECK_TOP_VIEWS ?= build/bdd_top/views

# CHECK_TOP_STAGE=placed takes the top from a netlist written from an unrouted database, without parasitics.
CHECK_TOP_STAGE ?= final
CHECK_TOP_DATABASE ?= build/bdd_top/3_place.odb
ifeq ($(CHECK_TOP_STAGE),placed)
CHECKS_OUT := $(CHECKS_BUILD)/$(basename $(notdir $(CHECK_TOP_DATABASE)))
CHECK_TOP_NETLIST := $(CHECKS_OUT)/bdd_top.v
CHECK_TOP_SPEF :=
else
CHECK_TOP_NETLIST := $(CHECK_TOP_ROUTED_NETLIST)
CHECK_TOP_SPEF := $(CHECK_TOP_ROUTED_SPEF)
CHECKS_OUT := $(CHECKS_BUILD)
endif

# $(call flat_timing,out,sdc,extra arguments)
define flat_timing
	$(CHECKS_PIN) $(PYTHON) $(CHECKS)/flat_timing.py --top-netlist $(CHECK_TOP_NETLIST) --top-spef "$(CHECK_TOP_SPEF)" \
	  --tile-netlist $(CHECK_TILE_NETLIST) --tile-spef $(CHECK_TILE_SPEF) --sdc $(2) --macro-liberty $(SRAM_LIBERTY) \
	  --threads $(CHECKS_THREADS) --out $(1) $(3)
endef

# $(call model_check,out,tile liberty,extra arguments)
define model_check
	$(CHECKS_PIN) $(PYTHON) $(CHECKS)/model_check.py --top-netlist $(CHECK_TOP_ROUTED_NETLIST) --top-spef $(CHECK_TOP_ROUTED_SPEF) \
	  --tile-netlist $(CHECK_TILE_NETLIST) --tile-spef $(CHECK_TILE_SPEF) --sdc constraints/bdd_top.sdc --macro-liberty $(SRAM_LIBERTY) \
	  --tile-liberty "$(2)" --top-liberty "$(CHECK_TOP_VIEWS)/bdd_top_{corner}.lib" \
	  --tile-rtl rtl/tile/bdd_tile.sv --top-rtl rtl/top/bdd_top.sv --threads $(CHECKS_THREADS) --out $(1) $(3)
endef

# $(call slvt_share,out,limit)
define slvt_share
	$(PYTHON) $(CHECKS)/slvt_share.py --tile-netlist $(CHECK_TILE_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
	  --lef $(KIT_CELL_LEFS) --limit-pct $(2) --out $(1)
endef

# $(call layout_summary,out,tile spef,extra arguments)
define layout_summary
	$(CHECKS_PIN) $(PYTHON) $(CHECKS)/layout_summary.py --threads $(CHECKS_THREADS) --out $(1) \
	  --tile-odb $(CHECK_TILE_ODB) --tile-spef $(2) --tile-sdc constraints/bdd_tile.sdc --tile-clocks clk \
	  --top-odb $(CHECK_TOP_ODB) --top-spef $(CHECK_TOP_ROUTED_SPEF) --top-sdc constraints/bdd_top.sdc --top-clocks clk pclk \
	  --top-macro-liberty $(SRAM_LIBERTY) "$(CHECK_TILE_VIEWS)/bdd_tile_{corner}.lib" $(3)
endef

.PHONY: checks checks-wrong checks-top-netlist flat-timing flat-timing-wrong slvt-share slvt-share-wrong
.PHONY: layout-summary layout-summary-wrong
.PHONY: model-check model-check-wrong

checks: flat-timing slvt-share layout-summary model-check

checks-wrong: flat-timing-wrong slvt-share-wrong layout-summary-wrong model-check-wrong

checks-top-netlist:
ifeq ($(CHECK_TOP_STAGE),placed)
	@mkdir -p $(CHECKS_OUT)
	CHECK_ODB=$(CHECK_TOP_DATABASE) CHECK_NETLIST=$(CHECK_TOP_NETLIST) $(CHECKS_PIN) $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(CHECKS_THREADS) $(CHECKS)/placed_netlist.tcl > $(CHECKS_OUT)/netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_OUT)/netlist.log; exit 1; }
	@ls -l --time-style=+'%F %R' $(CHECK_TOP_DATABASE) | tee -a $(CHECKS_OUT)/netlist.log
endif

flat-timing: checks-top-netlist
	$(call flat_timing,$(CHECKS_OUT)/flat_timing,constraints/bdd_top.sdc)

# the func clock cut from 941.2 to 700 ps and a slew limit of 30 ps, which must fail setup and
# slew at the slow corner
flat-timing-wrong: checks-top-netlist
	@mkdir -p $(CHECKS_OUT)/wrong
	sed 's/{func 941.2 shift 10000}/{func 700 shift 10000}/' constraints/bdd_top.sdc > $(CHECKS_OUT)/wrong/bdd_top_700ps.sdc
	echo 'set_max_transition 30 [current_design]' >> $(CHECKS_OUT)/wrong/bdd_top_700ps.sdc
	grep -q '{func 700 shift 10000}' $(CHECKS_OUT)/wrong/bdd_top_700ps.sdc
	$(call flat_timing,$(CHECKS_OUT)/wrong/flat_timing,$(CHECKS_OUT)/wrong/bdd_top_700ps.sdc,--modes func --corners slow); test $$? -eq 1
	grep -q '^flat_timing FAIL: .*func slow setup -' $(CHECKS_OUT)/wrong/flat_timing/report.txt
	grep -q '^flat_timing FAIL: .*func slow: [0-9]* pins over the slew limit' $(CHECKS_OUT)/wrong/flat_timing/report.txt
	@echo "flat timing: the 700 ps clock and the 30 ps slew limit were refused, as they must be"

slvt-share: checks-top-netlist
	$(call slvt_share,$(CHECKS_OUT)/slvt_share,$(SLVT_LIMIT_PCT))

# a limit of 0.1%, below the share of every level
slvt-share-wrong: checks-top-netlist
	$(call slvt_share,$(CHECKS_OUT)/wrong/slvt_share,0.1); test $$? -eq 1
	grep -q '^slvt_share FAIL: .*over the limit of 0.1%' $(CHECKS_OUT)/wrong/slvt_share/report.txt
	@echo "slvt share: the 0.1% limit was refused, as it must be"

layout-summary:
	$(call layout_summary,$(CHECKS_BUILD)/layout_summary,$(CHECK_TILE_SPEF))

# the tile's SPEF cut off in the middle of a net, as a full disk leaves it
layout-summary-wrong:
	@mkdir -p $(CHECKS_BUILD)/wrong
	head -c 20000000 $(CHECK_TILE_SPEF) > $(CHECKS_BUILD)/wrong/bdd_tile_cut.spef
	$(call layout_summary,$(CHECKS_BUILD)/wrong/layout_summary,$(CHECKS_BUILD)/wrong/bdd_tile_cut.spef,--levels tile --corners slow); test $$? -eq 1
	grep -q '^layout_summary FAIL: tile slow' $(CHECKS_BUILD)/wrong/layout_summary/report.txt
	@echo "layout summary: the cut SPEF was refused, as it must be"

model-check:
	$(call model_check,$(CHECKS_BUILD)/model_check,$(CHECK_TILE_VIEWS)/bdd_tile_{corner}.lib)

# the slow tile model with every setup constraint 50 ps lower, which flat timing must refuse
model-check-wrong:
	@mkdir -p $(CHECKS_BUILD)/wrong
	awk '/timing\(\)/ {setup = 0} /timing_type : setup_/ {setup = 1} \
	  setup && match($$0, /values\("[-0-9., ]+"\)/) {count = split(substr($$0, RSTART + 8, RLENGTH - 10), value, ", *"); \
	  lowered = ""; for (i = 1; i <= count; i++) lowered = lowered (i > 1 ? ", " : "") sprintf("%.5f", value[i] - 50); \
	  $$0 = substr($$0, 1, RSTART - 1) "values(\"" lowered "\")" substr($$0, RSTART + RLENGTH)} {print}' \
	  $(CHECK_TILE_VIEWS)/bdd_tile_slow.lib > $(CHECKS_BUILD)/wrong/bdd_tile_slow_setup50.lib
	test $$(diff $(CHECK_TILE_VIEWS)/bdd_tile_slow.lib $(CHECKS_BUILD)/wrong/bdd_tile_slow_setup50.lib | grep -c '^>') \
	  -eq $$((2 * $$(grep -c 'timing_type : setup_' $(CHECK_TILE_VIEWS)/bdd_tile_slow.lib)))
	$(call model_check,$(CHECKS_BUILD)/wrong/model_check,$(CHECKS_BUILD)/wrong/bdd_tile_slow_setup50.lib,--levels tile --modes func --corners slow); test $$? -eq 1
	grep -q '^model_check FAIL: .*tile eq func setup: model' $(CHECKS_BUILD)/wrong/model_check/report.txt
	@echo "model check: the tile model with 50 ps less setup was refused, as it must be"

# hand-off views read back by their consumers, after make views and make signoff
CHECK_VIEWS_DIR ?= build/views

# $(call views_check,out,extra arguments)
define views_check
	$(CHECKS_PIN) $(PYTHON) $(CHECKS)/views_check.py --views $(CHECK_VIEWS_DIR) --macro-liberty $(SRAM_LIBERTY) \
	  --flat-report $(CHECKS_OUT)/flat_timing/report.txt --tile-signoff build/signoff/bdd_tile/report.json \
	  --top-signoff build/signoff/bdd_top/report.json --threads $(CHECKS_THREADS) --out $(1) $(2)
endef

.PHONY: views-check views-check-wrong

views-check:
	$(call views_check,$(CHECKS_BUILD)/views_check)

# the tile's views with eq_sym[40] moved 2 um north, no max_transition on cfg_valid in the slow model
# and frame_error renamed in the netlist alone, each of which must be refused
views-check-wrong:
	$(call views_check,$(CHECKS_BUILD)/wrong/views_check,--wrong --levels tile); test $$? -eq 1
	grep -q '^bdd_tile lef-gds FAIL: pin eq_sym\[40\] M4' $(CHECKS_BUILD)/wrong/views_check/report.txt
	grep -q '^bdd_tile pin-order FAIL: pin eq_sym\[40\] is out of the west order' $(CHECKS_BUILD)/wrong/views_check/report.txt
	grep -q '^ *bdd_tile liberty slow func.*input cfg_valid has no max_transition' $(CHECKS_BUILD)/wrong/views_check/report.txt
	grep -q '^bdd_tile lef-netlist FAIL: .*netlist ports that are no LEF pin: frame_fault' $(CHECKS_BUILD)/wrong/views_check/report.txt
	grep -q '^bdd_tile timing func slow FAIL: .*net frame_error not found' $(CHECKS_BUILD)/wrong/views_check/report.txt
	@echo "views check: the moved pin, the missing slew limit and the renamed port were refused, as they must be"
