#!/bin/bash
# usage: run.sh TOP_BUILD TILE_BUILD TILE_SLOW_LIB TOP_SLOW_LIB OUT VIEW...
# the worst equalizer path of the model check (eq7_sym[2], func, SS) in each view, with the flat
# design's budget references of run gl-eco-11
top=$1 tile=$2 tile_lib=$3 top_lib=$4 out=$5
shift 5
mkdir -p $out
export CHECK_MODE=func CHECK_CORNER=WC CHECK_DELAY=max CHECK_TOP_NETLIST=$top/6_final.v CHECK_TOP_SPEF=$top/6_final.spef \
  CHECK_TILE_NETLIST=$tile/6_final.v CHECK_TILE_SPEF=$tile/6_final.spef CHECK_TILE_LIBERTY=$tile_lib CHECK_TOP_LIBERTY=$top_lib \
  CHECK_WRAPPER=build/checks/model_check/bdd_top_wrapper.v CHECK_SDC=constraints/bdd_top.sdc \
  CHECK_MACRO_LIBERTY=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  CHECK_TILE_GROUPS="eq {eq_valid eq_sym[*]}" CHECK_TOP_GROUPS="equalizer {eq*_valid eq*_sym[*]}" \
  CHECK_TILE_CLOCKS=clk CHECK_TOP_CLOCKS="clk pclk" CHECK_LEVELS=top \
  CHECK_REFERENCES="clk {max 781.5 min 674.2} pclk {max 90.4 min 75.1}"
for view in "$@"; do
  CHECK_VIEW=$view sta -no_init -no_splash -threads 2 -exit runs/scripts/model_paths/paths.tcl > $out/$view.log 2>&1
done
