THREADS ?= 6
CPUS ?= 6-11
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
SIGNOFF ?= signoff
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export THREADS

PIN := taskset -c $(CPUS)
include flow/content.mk
TIMED := flow/timed.sh build/stage_times.txt
TILE_BUILD := build/bdd_tile
TILE_SETTINGS := flow/settings/bdd_tile.tcl
TILE_VIEWS := $(TILE_BUILD)/views
TOP_BUILD ?= build/bdd_top
TOP_SETTINGS := flow/settings/bdd_top.tcl
TOP_BACK_END := flow/settings/bdd_top_back_end.tcl
# the tile enters the top as a black box, so only its port list matters here
TOP_RTL := $(wildcard rtl/common/*.sv rtl/top/*.sv) rtl/tile/bdd_tile.sv
TOP_SDC := constraints/bdd_top.sdc
TOP_PINS := $(wildcard flow/pins/bdd_top.*.txt)
TILE_SDC := constraints/bdd_tile.sdc

# $(call flow_openroad,settings,build,script,log): a stage script shared with the tile flow
define flow_openroad
	@mkdir -p $(2)/logs
	$(TIMED) top_$(4) env SETTINGS=$(1) BUILD=$(2) $(PIN) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/$(3).tcl > $(2)/logs/$(4).log 2>&1 \
	  || { grep -v STA-1212 $(2)/logs/$(4).log | tail -20; exit 1; }
endef

TOP_VIEWS := $(TOP_BUILD)/views

# $(call top_views,corner,tag)
define top_views
	$(TIMED) top_views_$(2) env VIEWS_SLACK_AT_PIN=1 SETTINGS=$(TOP_SETTINGS) BUILD=$(TOP_BUILD) CORNER=$(1) $(PIN) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  flow/views.tcl > $(TOP_BUILD)/logs/views_$(2).log 2>&1 || { tail -20 $(TOP_BUILD)/logs/views_$(2).log; exit 1; }
endef

# $(call top_openroad,settings,build,script,log)
define top_openroad
	@mkdir -p $(2)/logs
	$(TIMED) top_$(4) env SETTINGS=$(1) BUILD=$(2) $(PIN) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/top/$(3).tcl > $(2)/logs/$(4).log 2>&1 \
	  || { grep -v STA-1212 $(2)/logs/$(4).log | tail -20; exit 1; }
endef

.PHONY: top-synth top-floorplan top-place top-report top-ir top-image top-early top-pins
.PHONY: top-cts top-global-route top-route top-eco top-final top-gds top-sources top-views

top-sources: signoff/bdd_top.sources.toml

# the routed tile's views come from the tile flow
$(TILE_VIEWS)/bdd_tile.lef $(TILE_VIEWS)/bdd_tile_slow.lib $(TILE_VIEWS)/bdd_tile_slow_min.lib $(TILE_VIEWS)/bdd_tile_typical.lib $(TILE_VIEWS)/bdd_tile_fast.lib $(TILE_VIEWS)/bdd_tile_power.txt &:
	$(MAKE) -f flow/Makefile tile-views

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/1_synth.v: $(call content,$(TOP_RTL)) $(call content,$(TOP_SETTINGS)) $(call content,flow/synth.tcl) $(call content,flow/platform.tcl)
	@mkdir -p $(TOP_BUILD)/logs
	$(TIMED) top_1_synth env SETTINGS=$(TOP_SETTINGS) BUILD=$(TOP_BUILD) $(PIN) $(YOSYS) -c flow/synth.tcl > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/1_synth.log; exit 1; }

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v $(call content,$(TILE_VIEWS)/bdd_tile.lef $(TILE_VIEWS)/bdd_tile_slow.lib $(TOP_PINS)) $(call content,flow/top/floorplan.tcl)
	$(call top_openroad,$(TOP_SETTINGS),$(TOP_BUILD),floorplan,2_1_floorplan)

# plain flops to scan flops, the tile flow's own step
$(TOP_BUILD)/2_2_scan.odb: $(TOP_BUILD)/2_1_floorplan.odb $(call content,flow/scan.tcl)
	@mkdir -p $(TOP_BUILD)/logs
	$(TIMED) top_2_2_scan env SETTINGS=$(TOP_SETTINGS) BUILD=$(TOP_BUILD) $(PIN) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/scan.tcl > $(TOP_BUILD)/logs/2_2_scan.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/2_2_scan.log; exit 1; }

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_2_scan.odb $(call content,flow/top/pdn.tcl)
	$(call top_openroad,$(TOP_SETTINGS),$(TOP_BUILD),pdn,2_3_pdn)

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/2_floorplan.odb $(call content,$(TOP_SDC)) $(call content,flow/top/global_place.tcl)
	$(call top_openroad,$(TOP_SETTINGS),$(TOP_BUILD),global_place,3_1_global_place)

$(TOP_BUILD)/3_2_scan_stitch.odb: $(TOP_BUILD)/3_1_global_place.odb $(call content,flow/top/scan_stitch.tcl)
	$(call top_openroad,$(TOP_SETTINGS),$(TOP_BUILD),scan_stitch,3_2_scan_stitch)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_2_scan_stitch.odb $(call content,flow/top/place.tcl)
	$(call top_openroad,$(TOP_SETTINGS),$(TOP_BUILD),place,3_3_place)

top-cts: $(TOP_BUILD)/4_cts.odb
top-global-route: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/5_swap.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/4_1_band.odb: $(TOP_BUILD)/3_place.odb $(call content,$(TOP_BACK_END)) $(call content,flow/top/cts.tcl) \
  $(call content,flow/top/corners.tcl $(TILE_VIEWS)/bdd_tile_slow_min.lib)
	$(call top_openroad,$(TOP_SETTINGS),$(TOP_BUILD),cts,4_1_band)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_1_band.odb $(call content,$(TOP_BACK_END)) $(call content,flow/top/trunk.tcl) $(call content,flow/summary.tcl)
	$(call top_openroad,$(TOP_SETTINGS),$(TOP_BUILD),trunk,4_2_trunk)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb $(call content,$(TOP_BACK_END)) $(call content,flow/top/global_route.tcl flow/top/layer_rc.tcl flow/top/clock_ratios.tcl flow/top/repair.tcl)
	$(call top_openroad,$(TOP_SETTINGS),$(TOP_BUILD),global_route,5_1_grt)

$(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_route.spef &: $(TOP_BUILD)/5_1_grt.odb $(call content,$(TOP_BACK_END)) $(call content,flow/route.tcl)
	$(call flow_openroad,$(TOP_SETTINGS),$(TOP_BUILD),route,5_2_route)

$(TOP_BUILD)/5_eco.odb $(TOP_BUILD)/reports/eco.spef &: $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_route.spef $(call content,$(TOP_BACK_END)) \
  $(call content,flow/settings/bdd_top_eco.tcl flow/settings/bdd_top_swap.tcl flow/top/eco.tcl flow/top/swaps.tcl flow/top/repair.tcl flow/eco_nets.tcl)
	$(call top_openroad,$(TOP_SETTINGS),$(TOP_BUILD),eco,5_3_eco)

# the last routing violations mended by rerouting their nets (none: the eco's database passes through)
$(TOP_BUILD)/5_fix.odb $(TOP_BUILD)/reports/fix.spef &: $(TOP_BUILD)/5_eco.odb $(TOP_BUILD)/reports/eco.spef $(call content,$(TOP_BACK_END)) \
  $(call content,flow/settings/bdd_top_eco.tcl flow/settings/bdd_top_fix.tcl flow/top/fix.tcl flow/eco_nets.tcl)
	$(call top_openroad,$(TOP_SETTINGS),$(TOP_BUILD),fix,5_3_2_fix)

$(TOP_BUILD)/5_swap.odb: $(TOP_BUILD)/5_fix.odb $(TOP_BUILD)/reports/fix.spef \
  $(call content,flow/settings/bdd_top_eco.tcl flow/settings/bdd_top_swap.tcl flow/top/eco_swap.tcl flow/top/swaps.tcl)
	$(call top_openroad,$(TOP_SETTINGS),$(TOP_BUILD),eco_swap,5_4_swap)

# the top's finish starts from its threshold swaps
$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/6_final.v: export FINISH_INPUT := 5_swap.odb
$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/6_final.v &: $(TOP_BUILD)/5_swap.odb $(call content,$(TOP_BACK_END)) $(call content,flow/finish.tcl)
	$(call flow_openroad,$(TOP_SETTINGS),$(TOP_BUILD),finish,6_final)

# abstract, netlist, parasitics, timing models and constraints of the routed top, one session a corner or mode
$(TOP_VIEWS)/bdd_top.lef $(TOP_VIEWS)/bdd_top_slow.lib $(TOP_VIEWS)/bdd_top_slow_min.lib &: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(call content,$(TOP_SDC)) \
  $(call content,flow/views.tcl flow/top/corners.tcl)
	$(call top_views,WC,slow)

$(TOP_VIEWS)/bdd_top_typical.lib: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(call content,$(TOP_SDC)) $(call content,flow/views.tcl flow/top/corners.tcl)
	$(call top_views,TC,typical)

$(TOP_VIEWS)/bdd_top_fast.lib: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(call content,$(TOP_SDC)) $(call content,flow/views.tcl flow/top/corners.tcl)
	$(call top_views,BC,fast)

$(TOP_VIEWS)/bdd_top_%.sdc: $(TOP_BUILD)/6_final.odb $(call content,$(TOP_SDC)) $(call content,flow/sdc_view.tcl)
	$(TIMED) top_views_$* env SETTINGS=$(TOP_SETTINGS) BUILD=$(TOP_BUILD) SIGNOFF_MODE=$* $(PIN) $(OPENROAD) -exit -no_init \
	  flow/sdc_view.tcl > $(TOP_BUILD)/logs/views_$*.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/views_$*.log; exit 1; }

top-views: $(TOP_VIEWS)/bdd_top.lef $(TOP_VIEWS)/bdd_top_slow.lib $(TOP_VIEWS)/bdd_top_slow_min.lib $(TOP_VIEWS)/bdd_top_typical.lib $(TOP_VIEWS)/bdd_top_fast.lib \
  $(TOP_VIEWS)/bdd_top_func.sdc $(TOP_VIEWS)/bdd_top_shift.sdc

# The technology's LEF paths count from the DEF's folder: from anywhere else the vias are lost.
$(TOP_BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(call content,$(TILE_VIEWS)/bdd_tile.lef)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(TOP_BUILD) \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(TILE_VIEWS)/bdd_tile.lef

# The kit's SRAM abstract has no layout, so its cells stay empty in the stream.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(TOP_BUILD)/klayout.lyt $(TILE_BUILD)/6_final.gds
	$(TIMED) top_gds env GDS_ALLOW_EMPTY=fakeram_256x64 $(PIN) klayout -zz -rd design_name=bdd_top -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TILE_BUILD)/6_final.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }

top-report: $(TOP_BUILD)/3_place.odb $(call content,flow/top/report.tcl)
	$(call top_openroad,$(TOP_SETTINGS),$(TOP_BUILD),report,3_4_report)
	@cat $(TOP_BUILD)/reports/place_summary.txt

# bump feed points for the IR estimate and for sign-off's power.sources, from the list of straps
# that the power grid stage writes with the floorplan. The file is generated and committed, and the
# top's sign-off targets rebuild it first: release-2's sign-off read the points of an older, taller
# die, and its ir check stopped.
signoff/bdd_top.sources.toml $(TOP_BUILD)/bumps.txt &: $(TOP_BUILD)/2_floorplan.odb $(call content,flow/top/bumps.py)
	$(PYTHON) flow/top/bumps.py $(TOP_BUILD)/grid.txt $(TOP_BUILD) signoff/bdd_top.sources.toml

top-ir: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/bumps.txt $(call content,$(TILE_VIEWS)/bdd_tile_typical.lib $(TILE_VIEWS)/bdd_tile_power.txt) $(call content,flow/top/ir.tcl)
	$(call top_openroad,$(TOP_SETTINGS),$(TOP_BUILD),ir,ir)
	@cat $(TOP_BUILD)/reports/ir_summary.txt

top-image: $(TOP_BUILD)/3_place.odb $(call content,flow/top/image.tcl) $(call content,flow/top/image.py)
	$(call top_openroad,$(TOP_SETTINGS),$(TOP_BUILD),image,image)

top-early: $(TOP_BUILD)/3_place.odb
	$(PIN) $(SIGNOFF) run signoff/bdd_top.toml -j $(THREADS) --early $(TOP_BUILD)/3_place.odb --out $(TOP_BUILD)/early

top-pins:
	$(PYTHON) flow/pins/top_pins.py
