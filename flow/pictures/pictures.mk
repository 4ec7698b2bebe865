PICTURES := flow/pictures
PICTURE_PY ?= $(PYTHON)
PICTURE_PIN ?= taskset -c 12-14
PICTURE_TILE := build/bdd_tile
PICTURE_TOP := build/bdd_top
PICTURE_MACRO_LEFS := $(PICTURE_TILE)/views/bdd_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
PICTURE_TILE_IR := build/signoff/bdd_tile/ir
PICTURE_TOP_IR := build/signoff/bdd_top/ir
RENAMED := '^(_[0-9]+_|hold[0-9]+|wire[0-9]+|rebuffer[0-9]+|load_slew[0-9]+|max_length[0-9]+|split[0-9]+)$$'

TILE_UNITS := "clock tree=^(clkbuf|clkload|delaybuf|u_[a-z]+_gate\.)" "metric=u_detector\.u_metric" \
  "correlator=u_detector\.g_phase" "estimator=u_noise_estimator" "resolver=u_hit_resolver|u_detector\." \
  "delay line=u_delay_line" "aligner=u_aligner" "profiles=u_profile_regs" \
  "control=u_window_ctrl|u_grant_queue|u_word_timer|u_report_port|u_gate_ctrl" "input registers=^s[0-9]+_sym" \
  "port buffers=^(input|output)[0-9]+$$" "scan enable tree=^(scan_enable_tree|scan_lockup)"
TOP_UNITS := "clock tree=^(clkbuf|clkload|clk_|delaybuf)" "tiles=^u_tile[0-9]+$$" "grant SRAMs=u_sram\.u_ram$$" \
  "grant rings=^g_port\[[0-9]+\]\.u_ring" "grant sequencers=^g_port\[[0-9]+\]\.u_sequencer" \
  "tile returns=^g_port\[[0-9]+\]\.u_return" "report collector=^u_report_collector" \
  "APB slave and bridge=^u_apb_(slave|bridge)" "register file=^u_regfile" "statistics=^u_stats" \
  "demux, marker, resets=^u_(grant_demux|frame_marker|reset_ctrl)" "port buffers=^(input|output)[0-9]+$$" \
  "scan enable tree=^(scan_enable_tree|scan_lockup)"
TOP_PLACEMENT := --lef $(PICTURE_MACRO_LEFS) --blockages "channels and strips" --inherit $(RENAMED) \
  --silent tiles "grant SRAMs" "port buffers" "clock tree" "scan enable tree" --group $(TOP_UNITS)

LAYOUT_PICTURES := runs/bdd_tile_place.png runs/bdd_top_place.png runs/bdd_top_band.png runs/bdd_tile_route.png \
  runs/bdd_tile_route_west.png runs/bdd_top_route.png runs/bdd_top_route_corner.png runs/bdd_top_congestion.png \
  runs/bdd_tile_ir_VDD.png runs/bdd_tile_ir_VSS.png runs/bdd_top_ir_VDD.png runs/bdd_top_ir_VSS.png \
  runs/bdd_tile_worst_path.png runs/bdd_top_worst_path.png

.PHONY: pictures
pictures: $(LAYOUT_PICTURES)

# placement by unit
runs/bdd_tile_place.png: $(PICTURE_TILE)/6_final.def $(PICTURES)/placement.py
	$(PICTURE_PIN) $(PICTURE_PY) $(PICTURES)/placement.py $< $@ --title "bdd_tile, final placement" --inherit $(RENAMED) \
	  --silent "clock tree" "port buffers" "scan enable tree" --group $(TILE_UNITS)

runs/bdd_top_place.png: $(PICTURE_TOP)/6_final.def $(PICTURES)/placement.py
	$(PICTURE_PIN) $(PICTURE_PY) $(PICTURES)/placement.py $< $@ --title "bdd_top, final placement" $(TOP_PLACEMENT)

runs/bdd_top_band.png: $(PICTURE_TOP)/6_final.def $(PICTURES)/placement.py
	$(PICTURE_PIN) $(PICTURE_PY) $(PICTURES)/placement.py $< $@ --title "bdd_top, band, final placement" \
	  --window 0 655 121.986 788.67 $(TOP_PLACEMENT)

# signal routing by layer
runs/bdd_tile_route.png: $(PICTURE_TILE)/6_final.def $(PICTURES)/routing.py
	$(PICTURE_PIN) $(PICTURE_PY) $(PICTURES)/routing.py $< $@ --layers M2 M3 M4 M5 M6 --title "bdd_tile, signal routing"

runs/bdd_tile_route_west.png: $(PICTURE_TILE)/6_final.def $(PICTURES)/routing.py
	$(PICTURE_PIN) $(PICTURE_PY) $(PICTURES)/routing.py $< $@ --layers M2 M3 M4 M5 M6 --supply --window 0 30 20 50 \
	  --title "bdd_tile, west pin edge"

runs/bdd_top_route.png: $(PICTURE_TOP)/6_final.def $(PICTURES)/routing.py
	$(PICTURE_PIN) $(PICTURE_PY) $(PICTURES)/routing.py $< $@ --lef $(PICTURE_MACRO_LEFS) --title "bdd_top, signal routing"

runs/bdd_top_route_corner.png: $(PICTURE_TOP)/6_final.def $(PICTURES)/routing.py
	$(PICTURE_PIN) $(PICTURE_PY) $(PICTURES)/routing.py $< $@ --lef $(PICTURE_MACRO_LEFS) --supply --window 0 640 40 680 \
	  --title "bdd_top, north-west corner of u_tile0"

# global-route congestion
runs/bdd_top_congestion.png: $(PICTURE_TOP)/5_1_grt.odb $(PICTURES)/congestion.py $(PICTURES)/congestion.tcl
	$(PICTURE_PIN) $(PICTURE_PY) $(PICTURES)/congestion.py $< $@ --title "bdd_top, global-route congestion"

# static IR drop from sign-off's solution
runs/bdd_tile_ir_%.png: $(PICTURE_TILE_IR)/%.voltage.csv $(PICTURE_TILE)/6_final.def $(PICTURES)/ir_map.py
	$(PICTURE_PIN) $(PICTURE_PY) $(PICTURES)/ir_map.py $< $(PICTURE_TILE)/6_final.def $@ \
	  $(if $(filter VSS,$*),--supply 0 --nominal 0.7,--supply 0.7) --title "bdd_tile, static IR drop on $*"

runs/bdd_top_ir_%.png: $(PICTURE_TOP_IR)/%.voltage.csv $(PICTURE_TOP)/6_final.def $(PICTURES)/ir_map.py
	$(PICTURE_PIN) $(PICTURE_PY) $(PICTURES)/ir_map.py $< $(PICTURE_TOP)/6_final.def $@ --lef $(PICTURE_MACRO_LEFS) \
	  $(if $(filter VSS,$*),--supply 0 --nominal 0.7,--supply 0.7) --title "bdd_top, static IR drop on $*"

# worst setup path, func at SS
runs/bdd_tile_worst_path.png: $(PICTURE_TILE)/6_final.odb $(PICTURE_TILE)/6_final.spef $(PICTURES)/timing_path.py $(PICTURES)/worst_path.tcl
	$(PICTURE_PIN) $(PICTURE_PY) $(PICTURES)/timing_path.py $< $(PICTURE_TILE)/6_final.spef constraints/bdd_tile.sdc \
	  $(PICTURE_TILE)/6_final.def $@ --title "bdd_tile, worst setup path"

runs/bdd_top_worst_path.png: $(PICTURE_TOP)/6_final.odb $(PICTURE_TOP)/6_final.spef $(PICTURES)/timing_path.py $(PICTURES)/worst_path.tcl
	$(PICTURE_PIN) $(PICTURE_PY) $(PICTURES)/timing_path.py $< $(PICTURE_TOP)/6_final.spef constraints/bdd_top.sdc \
	  $(PICTURE_TOP)/6_final.def $@ --liberty $(PICTURE_TILE)/views/bdd_tile_slow.lib \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib --lef $(PICTURE_MACRO_LEFS) --zoom --title "bdd_top, worst setup path"
