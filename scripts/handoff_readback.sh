#!/usr/bin/env bash
# usage: scripts/handoff_readback.sh DIR            every view of a hand-off folder
#        scripts/handoff_readback.sh KIND ARGS...   one view:
#          lef FILE MACRO | gds FILE CELL | liberty FILE CELL
#          netlist FILE TOP CORNER [LIB...]
#          timing SPEF SDC NETLIST TOP CORNER [LIB...]
# Logs go to HANDOFF_LOGS (default: a readback folder beside the view).
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
export PLATFORM_DIR="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
threads="${HANDOFF_THREADS:-3}"
kit_libs="$PLATFORM_DIR/lib/NLDM"

one() {
  local kind=$1 file=$2
  local logs="${HANDOFF_LOGS:-$(dirname "$file")/readback}"
  mkdir -p "$logs"
  local log="$logs/$(basename "$file").log"
  local status=0
  case $kind in
    lef)
      READBACK_KIND=lef READBACK_FILE="$file" READBACK_NAME="$3" \
        timeout 600 openroad -no_splash -no_init -threads 1 -exit "$root/scripts/handoff_readback.tcl" > "$log" 2>&1 || status=$?
      ;;
    gds)
      timeout 600 klayout -b -r "$root/scripts/handoff_gds.py" -rd gds="$file" -rd cell="$3" > "$log" 2>&1 || status=$?
      ;;
    liberty)
      READBACK_KIND=liberty READBACK_FILE="$file" READBACK_NAME="$3" \
        timeout 600 sta -no_splash -exit "$root/scripts/handoff_readback.tcl" > "$log" 2>&1 || status=$?
      ;;
    netlist)
      READBACK_KIND=netlist READBACK_FILE="$file" READBACK_NAME="$3" READBACK_CORNER="$4" READBACK_LIBS="${*:5}" \
        timeout 1200 sta -no_splash -exit "$root/scripts/handoff_readback.tcl" > "$log" 2>&1 || status=$?
      ;;
    timing)
      log="$logs/$(basename "$file")+$(basename "$3").log"
      READBACK_KIND=timing READBACK_FILE="$file" READBACK_SDC="$3" READBACK_NETLIST="$4" READBACK_NAME="$5" \
        READBACK_CORNER="$6" READBACK_LIBS="${*:7}" \
        timeout 1200 sta -no_splash -exit "$root/scripts/handoff_readback.tcl" > "$log" 2>&1 || status=$?
      ;;
    *)
      echo "handoff_readback: unknown kind $kind" >&2
      return 2
      ;;
  esac

  # a tool that stops without a verdict line fails too
  local verdict
  verdict="$(grep -E "^(PASS|FAIL) $kind " "$log" | tail -1)"
  if [ $status -ne 0 ] || [[ "$verdict" != PASS* ]]; then
    echo "${verdict:-FAIL $kind $file: exit status $status, no verdict} ($log)"
    return 1
  fi
  echo "$verdict"
}

if [ $# -ne 1 ]; then
  one "$@"
  exit $?
fi

# every view of the folder
dir="$(realpath "$1")"
top="$dir/top"
slice="$dir/slice"
ram="$kit_libs/fakeram7_256x256.lib"
regfile="$kit_libs/fakeregfile_64x64.lib"
mkdir -p "$dir/readback"
jobs="$dir/readback/jobs"
{
  echo "gds $top/kiamara_dmm.gds kiamara_dmm"
  echo "gds $slice/dmm_slice.gds dmm_slice"
  echo "lef $top/kiamara_dmm.lef kiamara_dmm"
  echo "lef $slice/dmm_slice.lef dmm_slice"
  for corner in SS TT FF; do
    echo "liberty $top/kiamara_dmm_$corner.lib kiamara_dmm"
    echo "liberty $slice/dmm_slice_$corner.lib dmm_slice"
  done
  echo "netlist $top/kiamara_dmm_assembled.v kiamara_dmm SS $ram $regfile"
  for corner in SS TT FF; do
    for mode in func shift; do
      echo "timing $top/kiamara_dmm_$corner.spef $top/kiamara_dmm_$mode.sdc $top/kiamara_dmm.v kiamara_dmm $corner $ram $slice/dmm_slice_$corner.lib"
      echo "timing $slice/dmm_slice_$corner.spef $slice/dmm_slice_$mode.sdc $slice/dmm_slice.v dmm_slice $corner $regfile"
    done
  done
} > "$jobs"

export -f one
export root PLATFORM_DIR HANDOFF_LOGS="$dir/readback"
xargs -P "$threads" -L 1 bash -c 'one "$@"' one < "$jobs" | sort -k 2,3 | tee "$dir/readback.txt"
failed=$(grep -c '^FAIL' "$dir/readback.txt")
echo "handoff: $(grep -c '^PASS' "$dir/readback.txt") views read back, $failed failed"
test "$failed" -eq 0 && test "$(wc -l < "$dir/readback.txt")" -eq "$(wc -l < "$jobs")"
