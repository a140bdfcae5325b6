#!/usr/bin/env bash
# usage: eco/1/route.sh START_ODB PATCH_TCL OUT_DIR THREADS
set -euo pipefail
start=$1
patch=$2
out=$3
threads=$4
here=$(cd "$(dirname "$0")" && pwd)
lef=$FLOW_HOME/platforms/asap7/lef
export ECO_LEFS="$lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/fakeram7_256x256.lef \
  $SLICE_LEF $lef/asap7sc7p5t_28_R_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef"
export ECO_OUT=$out ECO_THREADS=$threads

# the patch, placed, with the changed nets' wires taken off
ECO_START=$start ECO_PATCH=$patch openroad -exit -no_init -threads "$threads" "$here/eco.tcl" > "$out/eco.log" 2>&1

# the changed nets routed with every other net held
ECO_PLACED_DEF=$out/eco_placed.def ECO_CHANGED=$out/eco_changes.txt ECO_RELEASED=$out/eco_released.txt \
  ECO_ROUTED_DEF=$out/eco_routed.def \
  ECO_ROUTE_REPORT=$out/eco_route openroad -python -exit -no_splash "$here/route_held.py" > "$out/eco_route.log" 2>&1

python3 "$here/splice_def.py" --placed "$out/eco_placed.def" --routed "$out/eco_routed.def" \
  --changed "$out/eco_changes.txt" --changed "$out/eco_released.txt" --out "$out/eco_spliced.def" | tee "$out/eco_splice.log"

# fillers back, supplies joined
ECO_ROUTED_DEF=$out/eco_spliced.def openroad -exit -no_init -threads "$threads" "$here/eco_finish.tcl" \
  > "$out/eco_finish.log" 2>&1
