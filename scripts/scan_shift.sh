#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [--simulator verilator|icarus] [--patch SED_SCRIPT] [--seed N]
#          slice|top [SLICE_NETLIST [TOP_NETLIST]]
# A netlist given as a .odb is written out first, without its physical-only cells.
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
simulator=verilator
patch_script=
seed=1

while [ $# -gt 0 ]; do
  case "$1" in
    --simulator) simulator=$2; shift 2 ;;
    --patch) patch_script=$(realpath -m "$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    -*) echo "scan_shift: unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
done
level=${1:?usage: scripts/scan_shift.sh [options] slice|top [SLICE_NETLIST [TOP_NETLIST]]}
slice_source=$(realpath -m "${2:-$root/build/dmm_slice/results/asap7/dmm_slice/base/6_final.v}")
top_source=$(realpath -m "${3:-$root/build/kiamara_dmm/results/asap7/kiamara_dmm/base/6_final.v}")
case "$level" in
  slice) top=dmm_slice; sources=("$slice_source") ;;
  top) top=kiamara_dmm; sources=("$slice_source" "$top_source") ;;
  *) echo "scan_shift: level must be slice or top" >&2; exit 2 ;;
esac
case "$simulator" in
  verilator | icarus) ;;
  *) echo "scan_shift: simulator must be verilator or icarus" >&2; exit 2 ;;
esac
if [ -n "$patch_script" ] && [ ! -f "$patch_script" ]; then
  echo "FAIL: missing $patch_script"
  exit 1
fi
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "FAIL: missing $source"
    exit 1
  fi
done

work="$root/build/scan_shift/$level${patch_script:+_patched}_$simulator"
mkdir -p "$work"
start=$SECONDS
stamp() {
  echo "time: $1 $((SECONDS - start)) s"
  start=$SECONDS
}

# netlist copies, written from a database where needed
netlists=()
roles=(slice top)
for position in "${!sources[@]}"; do
  source=${sources[$position]}
  copy="$work/${roles[$position]}.v"
  if [[ "$source" == *.odb ]]; then
    # a running flow may rewrite the database, so it is read from a copy
    cp "$source" "$work/${roles[$position]}.odb"
    SCAN_ODB="$work/${roles[$position]}.odb" SCAN_NETLIST="$copy" \
      openroad -exit -no_init -no_splash -threads 2 "$root/scripts/scan_shift_netlist.tcl" \
      > "$work/${roles[$position]}_netlist.log"
    tail -1 "$work/${roles[$position]}_netlist.log"
  else
    cp "$source" "$copy"
  fi
  netlists+=("$copy")
done
stamp netlists

# the bad input damages the copies
if [ -n "$patch_script" ]; then
  changed=0
  for copy in "${netlists[@]}"; do
    cp "$copy" "$copy.orig"
    sed -i -f "$patch_script" "$copy"
    lines=$(diff "$copy.orig" "$copy" | grep -c '^>' || true)
    changed=$((changed + lines))
    rm "$copy.orig"
  done
  echo "patch: $(basename "$patch_script") changed $changed lines"
  if [ "$changed" -eq 0 ]; then
    echo "scan_shift: the patch matched nothing" >&2
    exit 2
  fi
fi

# behavioural cell models from the kit's Liberty files
cells="$root/build/scan_shift/cells"
mkdir -p "$cells"
if [ ! -f "$cells/cells.v" ] || [ "$root/scripts/scan_shift_cells.py" -nt "$cells/cells.json" ]; then
  libraries=()
  for vt in LVT RVT SLVT; do
    for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
      SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
      libraries+=("$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group")
    done
  done
  python3 "$root/scripts/scan_shift_cells.py" "$cells/cells.v" "$cells/cells.json" "${libraries[@]}"
fi
models=("$cells/cells.v" "$root/rtl/models/fakeram7_256x256.v" "$root/rtl/models/fakeregfile_64x64.v")
stamp cells

# chains as the netlist connects them
python3 "$root/scripts/scan_shift_chains.py" trace "$cells/cells.json" "$top" "$work/expected.json" "${netlists[@]}" \
  | tee "$work/trace.log"
longest=$(python3 -c "import json, sys; print(max([0] + [c['length'] for c in json.load(open(sys.argv[1]))['chains']]))" \
  "$work/expected.json")
cycles=$((longest + 256))
stamp trace

# the simulator is rebuilt only when its inputs change
defines=()
if [ "$level" = top ]; then
  defines=(-DSCAN_SHIFT_TOP)
fi
digest=$(cat "${models[@]}" "${netlists[@]}" "$root/tb/scan_shift_tb.sv" | sha256sum | cut -c1-32)
if [ "$(cat "$work/sim.digest" 2>/dev/null)" != "$digest $simulator" ]; then
  rm -f "$work/sim.digest"
  if [ "$simulator" = verilator ]; then
    # the slice is compiled once for its four instances
    printf '`verilator_config\nno_inline -module "dmm_slice"\n' > "$work/shift.vlt"
    rm -rf "$work/obj_dir"
    verilator --binary --timing -j 2 -CFLAGS -O0 --Mdir "$work/obj_dir" -o sim --top-module scan_shift_tb \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINMISSING --x-assign unique --x-initial unique \
      "${defines[@]}" "$work/shift.vlt" "${models[@]}" "${netlists[@]}" "$root/tb/scan_shift_tb.sv" \
      > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL: simulator build (see $work/build.log)"; exit 1; }
  else
    iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_tb "${defines[@]}" "${models[@]}" "${netlists[@]}" \
      "$root/tb/scan_shift_tb.sv" \
      > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL: simulator build (see $work/build.log)"; exit 1; }
  fi
  echo "$digest $simulator" > "$work/sim.digest"
fi
stamp build

# shift the pattern and compare
if [ "$simulator" = verilator ]; then
  # Verilator has no X, so every flop starts at a random value instead, and a stage
  # that never loads shows up as a mismatch
  "$work/obj_dir/sim" +cycles=$cycles +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed > "$work/shift.log"
else
  vvp -n "$work/sim.vvp" +cycles=$cycles +seed=$seed > "$work/shift.log"
fi
stamp simulation

status=0
python3 "$root/scripts/scan_shift_chains.py" check "$work/expected.json" "$work/shift.log" | tee "$work/report.txt" \
  || status=$?
stamp check
exit $status
