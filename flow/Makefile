THREADS ?= 6
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
SIGNOFF ?= signoff
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export THREADS
TILE_CPUS ?= 6-11
TILE_PIN := taskset -c $(TILE_CPUS)
include flow/content.mk
TIMED := flow/timed.sh build/stage_times.txt

TILE_BUILD := build/bdd_tile
TILE_VIEWS := $(TILE_BUILD)/views
TOP_BUILD := build/bdd_top
TILE_SETTINGS := flow/settings/bdd_tile.tcl
TOP_SETTINGS := flow/settings/bdd_top.tcl
TILE_RTL := $(wildcard rtl/common/*.sv rtl/tile/*.sv)
TILE_SDC := constraints/bdd_tile.sdc
TILE_PINS := $(wildcard flow/pins/bdd_tile.*.txt)
SWEEP_BITS ?= 24 28 32 36 40

# $(call yosys_stage,settings,build): synthesis into build/1_synth.v
define yosys_stage
	@mkdir -p $(2)/logs
	$(TIMED) tile_1_synth env SETTINGS=$(1) BUILD=$(2) $(TILE_PIN) $(YOSYS) -c flow/synth.tcl > $(2)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(2)/logs/1_synth.log; exit 1; }
endef

# $(call views_stage,corner,tag)
define views_stage
	@mkdir -p $(TILE_BUILD)/logs
	$(TIMED) tile_views_$(2) env SETTINGS=$(TILE_SETTINGS) BUILD=$(TILE_BUILD) CORNER=$(1) $(TILE_PIN) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  flow/views.tcl > $(TILE_BUILD)/logs/views_$(2).log 2>&1 || { tail -20 $(TILE_BUILD)/logs/views_$(2).log; exit 1; }
endef

# $(call sdc_view,mode)
define sdc_view
	$(TIMED) tile_views_$(1) env SETTINGS=$(TILE_SETTINGS) BUILD=$(TILE_BUILD) SIGNOFF_MODE=$(1) $(TILE_PIN) $(OPENROAD) -exit -no_init \
	  flow/sdc_view.tcl > $(TILE_BUILD)/logs/views_$(1).log 2>&1 || { tail -20 $(TILE_BUILD)/logs/views_$(1).log; exit 1; }
endef

# $(call openroad_stage,settings,build,script,log)
define openroad_stage
	@mkdir -p $(2)/logs
	$(TIMED) tile_$(4) env SETTINGS=$(1) BUILD=$(2) $(TILE_PIN) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/$(3).tcl > $(2)/logs/$(4).log 2>&1 \
	  || { grep -v STA-1212 $(2)/logs/$(4).log | tail -20; exit 1; }
endef

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-report tile-ir tile-image tile-check tile-check-wrong tile-early tile-sweep
.PHONY: tile-cts tile-global-route tile-route tile-eco tile-final tile-gds tile-views tile-signoff tile-ir-final

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-global-place: $(TILE_BUILD)/3_1_global_place.odb
tile-place: $(TILE_BUILD)/3_place.odb
tile-cts: $(TILE_BUILD)/4_cts.odb
tile-global-route: $(TILE_BUILD)/5_1_grt.odb
tile-route: $(TILE_BUILD)/5_route.odb
tile-eco: $(TILE_BUILD)/5_eco.odb
tile-final: $(TILE_BUILD)/6_final.odb
tile-gds: $(TILE_BUILD)/6_final.gds
tile-views: $(TILE_VIEWS)/bdd_tile.lef $(TILE_VIEWS)/bdd_tile_slow.lib $(TILE_VIEWS)/bdd_tile_slow_min.lib $(TILE_VIEWS)/bdd_tile_typical.lib $(TILE_VIEWS)/bdd_tile_fast.lib \
  $(TILE_VIEWS)/bdd_tile_power.txt $(TILE_VIEWS)/bdd_tile_func.sdc $(TILE_VIEWS)/bdd_tile_shift.sdc

$(TILE_BUILD)/1_synth.v: $(call content,$(TILE_RTL)) $(call content,$(TILE_SETTINGS)) $(call content,flow/synth.tcl) $(call content,flow/platform.tcl)
	$(call yosys_stage,$(TILE_SETTINGS),$(TILE_BUILD))

$(TILE_BUILD)/2_1_floorplan.odb: $(TILE_BUILD)/1_synth.v $(call content,$(TILE_PINS)) $(call content,flow/floorplan.tcl)
	$(call openroad_stage,$(TILE_SETTINGS),$(TILE_BUILD),floorplan,2_1_floorplan)

$(TILE_BUILD)/2_2_scan.odb: $(TILE_BUILD)/2_1_floorplan.odb $(call content,flow/scan.tcl)
	$(call openroad_stage,$(TILE_SETTINGS),$(TILE_BUILD),scan,2_2_scan)

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/2_2_scan.odb $(call content,flow/pdn.tcl)
	$(call openroad_stage,$(TILE_SETTINGS),$(TILE_BUILD),pdn,2_3_pdn)

$(TILE_BUILD)/3_1_global_place.odb: $(TILE_BUILD)/2_floorplan.odb $(call content,$(TILE_SDC)) $(call content,flow/global_place.tcl)
	$(call openroad_stage,$(TILE_SETTINGS),$(TILE_BUILD),global_place,3_1_global_place)

$(TILE_BUILD)/3_2_scan_stitch.odb: $(TILE_BUILD)/3_1_global_place.odb $(call content,flow/scan_stitch.tcl)
	$(call openroad_stage,$(TILE_SETTINGS),$(TILE_BUILD),scan_stitch,3_2_scan_stitch)

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/3_2_scan_stitch.odb $(call content,flow/place.tcl)
	$(call openroad_stage,$(TILE_SETTINGS),$(TILE_BUILD),place,3_3_place)

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/3_place.odb $(call content,flow/cts.tcl) $(call content,flow/summary.tcl)
	$(call openroad_stage,$(TILE_SETTINGS),$(TILE_BUILD),cts,4_cts)

$(TILE_BUILD)/5_1_grt.odb: $(TILE_BUILD)/4_cts.odb $(call content,flow/global_route.tcl)
	$(call openroad_stage,$(TILE_SETTINGS),$(TILE_BUILD),global_route,5_1_grt)

$(TILE_BUILD)/5_route.odb $(TILE_BUILD)/5_route.spef &: $(TILE_BUILD)/5_1_grt.odb $(call content,flow/route.tcl)
	$(call openroad_stage,$(TILE_SETTINGS),$(TILE_BUILD),route,5_2_route)

$(TILE_BUILD)/5_eco.odb: $(TILE_BUILD)/5_route.odb $(TILE_BUILD)/5_route.spef $(call content,flow/eco.tcl flow/eco_nets.tcl)
	$(call openroad_stage,$(TILE_SETTINGS),$(TILE_BUILD),eco,5_3_eco)

$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.spef $(TILE_BUILD)/6_final.v &: $(TILE_BUILD)/5_eco.odb $(call content,flow/finish.tcl)
	$(call openroad_stage,$(TILE_SETTINGS),$(TILE_BUILD),finish,6_final)

# The technology's LEF paths count from the DEF's folder: from anywhere else the vias are lost.
$(TILE_BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(TILE_BUILD) \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.def $(TILE_BUILD)/klayout.lyt
	$(TIMED) tile_gds $(TILE_PIN) klayout -zz -rd design_name=bdd_tile -rd in_def=$(TILE_BUILD)/6_final.def \
	  -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TILE_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/6_gds.log; exit 1; }

# abstract, netlist, parasitics and timing models of the routed tile, one session a corner
$(TILE_VIEWS)/bdd_tile.lef $(TILE_VIEWS)/bdd_tile_slow.lib $(TILE_VIEWS)/bdd_tile_slow_min.lib &: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef $(call content,$(TILE_SDC)) $(call content,flow/views.tcl)
	$(call views_stage,WC,slow)

$(TILE_VIEWS)/bdd_tile_typical.lib $(TILE_VIEWS)/bdd_tile_power.txt &: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef $(call content,$(TILE_SDC)) $(call content,flow/views.tcl)
	$(call views_stage,TC,typical)

$(TILE_VIEWS)/bdd_tile_fast.lib: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef $(call content,$(TILE_SDC)) $(call content,flow/views.tcl)
	$(call views_stage,BC,fast)

$(TILE_VIEWS)/bdd_tile_%.sdc: $(TILE_BUILD)/6_final.odb $(call content,$(TILE_SDC)) $(call content,flow/sdc_view.tcl)
	$(call sdc_view,$*)

tile-signoff: $(TILE_BUILD)/6_final.gds tile-views
	$(TILE_PIN) $(SIGNOFF) run signoff/bdd_tile.toml --out build/signoff/bdd_tile -j $(THREADS)

tile-report: $(TILE_BUILD)/3_place.odb $(call content,flow/report.tcl)
	$(call openroad_stage,$(TILE_SETTINGS),$(TILE_BUILD),report,3_4_report)

tile-ir: $(TILE_BUILD)/3_place.odb $(call content,flow/ir.tcl)
	$(call openroad_stage,$(TILE_SETTINGS),$(TILE_BUILD),ir,ir)

# drop on the routed tile, with its clock tree and extracted parasitics
tile-ir-final: export STAGE := 6_final
tile-ir-final: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef $(call content,flow/ir.tcl)
	$(call openroad_stage,$(TILE_SETTINGS),$(TILE_BUILD),ir,ir_final)

tile-image: $(TILE_BUILD)/3_place.odb $(call content,flow/image.tcl) $(call content,flow/image.py)
	$(call openroad_stage,$(TILE_SETTINGS),$(TILE_BUILD),image,image)

tile-check: $(TILE_BUILD)/3_place.odb
	$(PYTHON) flow/check_plan.py $(TILE_BUILD)

# pin orders with a lane on the wrong edge, which the check must refuse
tile-check-wrong: $(TILE_BUILD)/3_place.odb
	$(PYTHON) flow/check_plan.py $(TILE_BUILD) --pins tests/cases/check_plan_wrong_side; test $$? -eq 1

tile-early: $(TILE_BUILD)/3_place.odb
	$(TILE_PIN) $(SIGNOFF) run signoff/bdd_tile.toml --early $(TILE_BUILD)/3_place.odb --out $(TILE_BUILD)/early

# trial synthesis at each delimiter length
tile-sweep:
	@for bits in $(SWEEP_BITS); do \
	  mkdir -p $(TILE_BUILD)/sweep/L$$bits/logs; \
	  DELIMITER_BITS=$$bits SETTINGS=$(TILE_SETTINGS) BUILD=$(TILE_BUILD)/sweep/L$$bits \
	    $(TILE_PIN) $(YOSYS) -c flow/synth.tcl > $(TILE_BUILD)/sweep/L$$bits/logs/1_synth.log 2>&1 || exit 1; \
	  printf 'DELIMITER_BITS %s: ' $$bits; grep -E '^ +[0-9]+ +[0-9.E+]+ cells$$' $(TILE_BUILD)/sweep/L$$bits/reports/synth_stat.txt; \
	done
