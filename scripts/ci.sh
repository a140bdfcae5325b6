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
# the damaged copy must simulate and fail, not stop on a patch that no longer applies
step xcheck_fails_on_bad_input bash -c 'if scripts/xcheck.sh tests/cases/xcheck_unreset_queue.patch > build/ci/xcheck_bad.out 2>&1; then exit 1; fi; grep "^XCHECK FAIL" build/ci/xcheck_bad.out'
# the function checks of both levels run side by side
started() {
  local name=$1
  shift
  "$@" > "$log/$name.log" 2>&1 &
  jobs_running+=("$name:$!")
}
jobs_running=()
started signoff_top_function signoff run signoff/kiamara_dmm.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/signoff_top
started signoff_slice_function signoff run signoff/dmm_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/signoff_slice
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
