#!/usr/bin/env bash
# usage: scripts/ci.sh
set -uo pipefail
cd "$(dirname "$0")/.."
log=build/ci
rm -rf "$log"
mkdir -p "$log"

passed=0
failed=0
step() {
  local name=$1
  shift
  if "$@" > "$log/$name.log" 2>&1; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (build/ci/$name.log)"
    tail -5 "$log/$name.log"
    failed=$((failed + 1))
  fi
}

# the flow of the slice runs beside the function checks
make slice-place > "$log/slice_place.log" 2>&1 &
place_job=$!

step model python3 model/test_model.py
step xcheck scripts/xcheck.sh
step xcheck_fails_on_bad_input bash -c '! scripts/xcheck.sh tests/cases/xcheck_unreset_queue.patch'
# the function checks of both levels and of the ECO's patched copy run side by side
step eco1_sources make eco1-src
started() {
  local name=$1
  shift
  "$@" > "$log/$name.log" 2>&1 &
  jobs_running+=("$name:$!")
}
jobs_running=()
started signoff_top_function signoff run signoff/kiamara_dmm.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/signoff_top
started signoff_slice_function signoff run signoff/dmm_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/signoff_slice
started signoff_eco1_function signoff run signoff/kiamara_dmm_eco1.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/signoff_eco1
jobs_running+=("slice_place:$place_job")

for entry in "${jobs_running[@]}"; do
  name=${entry%%:*}
  if wait "${entry##*:}"; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (build/ci/$name.log)"
    tail -5 "$log/$name.log"
    failed=$((failed + 1))
  fi
done

step slice_floorplan_targets make slice-check
step slice_floorplan_check_fails_on_bad_input make slice-check-bad
step slice_early signoff run signoff/dmm_slice.toml --early build/dmm_slice/results/asap7/dmm_slice/base/3_place.odb --out build/ci/early_slice
step top_synth make top-synth
step top_early signoff run signoff/kiamara_dmm.toml --early build/kiamara_dmm/results/asap7/kiamara_dmm/base/1_2_yosys.v --out build/ci/early_top

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
