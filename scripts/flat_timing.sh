#!/usr/bin/env bash
# usage: scripts/flat_timing.sh [options]
#   --from signoff|orfs|place   where the netlists come from (default signoff)
#   --top-netlist FILE --slice-netlist FILE
#   --top-spef FILE --slice-spef FILE   CORNER in a name stands for SS, FF or TT
#   --no-spef                    time without parasitics
#   --ideal                      keep clocks ideal (netlists without a clock tree)
#   --modes "func shift" --corners "slow fast"
#   --sdc MODE=FILE              constraints of a mode (default constraints/kiamara_dmm.MODE.sdc)
#   --extra FILE                 Tcl sourced after the constraints
#   --report FILE                a level's signoff report.json to compare with, repeatable
#   --clocks                     the clock report (scripts/clock_report.tcl) in place of timing,
#                                with CLOCK_LIMITS="clk 600 clk_half 700" and CLOCK_SKEW_LIMIT=100 (ps) as defaults
#   --resets                     worst slack of the paths each reset register launches
#                                (scripts/reset_report.tcl): setup at slow, hold at fast
#   --out DIR                    (default build/flat)
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
threads=2

from=signoff
top_netlist=""
slice_netlist=""
top_spef=""
slice_spef=""
no_spef=0
ideal=0
modes="func shift"
corners="slow fast"
declare -A sdc=([func]="$root/constraints/kiamara_dmm.func.sdc" [shift]="$root/constraints/kiamara_dmm.shift.sdc")
extra=""
reference_sdc=""
reports=()
clocks=0
resets=0
out="$root/build/flat"
while [ $# -gt 0 ]; do
  case "$1" in
    --from) from="$2"; shift 2 ;;
    --top-netlist) top_netlist="$2"; shift 2 ;;
    --slice-netlist) slice_netlist="$2"; shift 2 ;;
    --top-spef) top_spef="$2"; shift 2 ;;
    --slice-spef) slice_spef="$2"; shift 2 ;;
    --no-spef) no_spef=1; shift ;;
    --ideal) ideal=1; shift ;;
    --modes) modes="$2"; shift 2 ;;
    --corners) corners="$2"; shift 2 ;;
    --sdc) sdc[${2%%=*}]="$(realpath "${2#*=}")"; shift 2 ;;
    --extra) extra="$(realpath "$2")"; shift 2 ;;
    --report) reports+=(--report "$(realpath "$2")"); shift 2 ;;
    --clocks) clocks=1; shift ;;
    --resets) resets=1; shift ;;
    --out) out="$2"; shift 2 ;;
    *) echo "flat_timing: unknown argument $1" >&2; exit 2 ;;
  esac
done
mkdir -p "$out/inputs"
out="$(realpath "$out")"

# The flows may rewrite a database while it is read, so every input is copied first.
fetch() {
  local source="$1" target="$2"
  for attempt in 1 2 3; do
    if [ -s "$source" ] && cp "$source" "$target.part" && mv "$target.part" "$target"; then
      return 0
    fi
    echo "flat_timing: waiting for $source" >&2
    sleep 30
  done
  echo "FAIL $source can't be read" >&2
  exit 1
}

# inputs
case "$from" in
  signoff)
    top_netlist="${top_netlist:-$root/build/signoff/kiamara_dmm/layout/final.v}"
    slice_netlist="${slice_netlist:-$root/build/signoff/dmm_slice/layout/final.v}"
    top_spef="${top_spef:-$root/build/signoff/kiamara_dmm/parasitics/CORNER.spef}"
    slice_spef="${slice_spef:-$root/build/signoff/dmm_slice/parasitics/CORNER.spef}"
    reference_sdc="$root/build/signoff/kiamara_dmm/timing/MODE/CORNER/effective.sdc"
    ;;
  orfs)
    top_netlist="${top_netlist:-$root/build/kiamara_dmm/results/asap7/kiamara_dmm/base/6_final.v}"
    slice_netlist="${slice_netlist:-$root/build/dmm_slice/results/asap7/dmm_slice/base/6_final.v}"
    top_spef="${top_spef:-$root/build/kiamara_dmm/results/asap7/kiamara_dmm/base/6_final.spef}"
    slice_spef="${slice_spef:-$root/build/dmm_slice/results/asap7/dmm_slice/base/6_final.spef}"
    ;;
  place)
    # Placed databases have neither a clock tree nor parasitics.
    no_spef=1
    ideal=1
    for level in kiamara_dmm dmm_slice; do
      fetch "$root/build/$level/results/asap7/$level/base/3_place.odb" "$out/inputs/$level.3_place.odb"
      rm -f "$out/inputs/$level.3_place.v"
      DB="$out/inputs/$level.3_place.odb" NETLIST="$out/inputs/$level.3_place.v" \
        openroad -no_splash -no_init -threads $threads -exit /dev/stdin > "$out/inputs/$level.netlist.log" 2>&1 <<'EOF' || true
read_db $::env(DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
EOF
      if [ ! -s "$out/inputs/$level.3_place.v" ]; then
        echo "FAIL no netlist from $level's placed database, see $out/inputs/$level.netlist.log"
        exit 1
      fi
    done
    top_netlist="$out/inputs/kiamara_dmm.3_place.v"
    slice_netlist="$out/inputs/dmm_slice.3_place.v"
    ;;
  *) echo "flat_timing: --from takes signoff, orfs or place" >&2; exit 2 ;;
esac
if [ "$from" != place ]; then
  fetch "$top_netlist" "$out/inputs/kiamara_dmm.v"
  fetch "$slice_netlist" "$out/inputs/dmm_slice.v"
  top_netlist="$out/inputs/kiamara_dmm.v"
  slice_netlist="$out/inputs/dmm_slice.v"
fi
if [ $clocks = 1 ]; then
  script="$root/scripts/clock_report.tcl"
  modes=func
elif [ $resets = 1 ]; then
  script="$root/scripts/reset_report.tcl"
else
  script="$root/scripts/flat_timing.tcl"
fi

# one session for each mode and corner
status=0
for corner in $corners; do
  tag=$(case $corner in slow) echo SS ;; fast) echo FF ;; typical) echo TT ;; *) echo "$corner" ;; esac)
  corner_top_spef=""
  corner_slice_spef=""
  if [ $no_spef = 0 ]; then
    fetch "${top_spef//CORNER/$tag}" "$out/inputs/kiamara_dmm.$tag.spef"
    fetch "${slice_spef//CORNER/$tag}" "$out/inputs/dmm_slice.$tag.spef"
    corner_top_spef="$out/inputs/kiamara_dmm.$tag.spef"
    corner_slice_spef="$out/inputs/dmm_slice.$tag.spef"
  fi
  for mode in $modes; do
    name="$(basename "$script" .tcl)"
    log="$out/${name}_$mode.$corner.log"
    mode_reference=""
    if [ -n "$reference_sdc" ]; then
      mode_reference="${reference_sdc//MODE/$mode}"
      mode_reference="${mode_reference//CORNER/$tag}"
    fi
    rm -f "$out/${name}_$mode.$corner.tsv"
    echo "$name $mode $corner: $log"
    if ! (cd "$root" && env FLAT_CORNER="$corner" FLAT_MODE="$mode" FLAT_OUT="$out" FLAT_LIBERTY="$out/liberty" \
      FLAT_TOP_NETLIST="$top_netlist" FLAT_SLICE_NETLIST="$slice_netlist" \
      FLAT_TOP_SPEF="$corner_top_spef" FLAT_SLICE_SPEF="$corner_slice_spef" \
      FLAT_SDC="${sdc[$mode]}" FLAT_REFERENCE_SDC="$mode_reference" FLAT_IDEAL=$ideal FLAT_EXTRA="$extra" \
      sta -no_splash -threads $threads -exit "$script" > "$log" 2>&1); then
      status=1
    fi
    grep -E '^(NOTE|FAIL)' "$log" || true
    if [ $((clocks + resets)) -gt 0 ] && [ -f "$out/${name}_$mode.$corner.tsv" ]; then
      cat "$out/${name}_$mode.$corner.tsv"
    fi
  done
done

if [ $((clocks + resets)) -gt 0 ]; then
  exit $status
fi
python3 "$root/scripts/flat_timing.py" --out "$out" --modes "$modes" --corners "$corners" "${reports[@]}" || status=1
exit $status
