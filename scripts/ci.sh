#!/usr/bin/env bash
# sign-off function checks beside the flow to placement, then the early
# constraint run and the floorplan check on the placed database
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/pfs}
out=build/signoff
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED"
    failed=$((failed + 1))
  fi
}

verdict() {
  local log=$1
  tail -n 40 "$log"
  grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' "$log"
}

# function checks run beside the flow
signoff run signoff/pfs.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/ci-function" \
  > "$out/ci-function.log" 2>&1 &
function_job=$!

step "flow to placement" make place PLACE_REPAIR=0
step "floorplan check" scripts/check_floorplan.tcl "$build/3_place.odb"
for damage in tests/cases/floorplan_*.tcl; do
  step "floorplan check fails on $(basename "$damage" .tcl)" scripts/check_floorplan.tcl "$build/3_place.odb" "$damage"
done
step "SLVT share" scripts/slvt_share.tcl "$build/3_place.odb"

# the ECO's [frozen] except list: one removed cell found, and a stop on an
# instance line that cannot be read
except_case() {
  cp tests/cases/frozen_config.toml "$out/frozen_config.toml"
  python3 scripts/frozen_except.py tests/cases/frozen_start.v "tests/cases/$1" "$out/frozen_config.toml" &&
    grep -qx 'except = \["FILLER_\*", "_000002_"\]' "$out/frozen_config.toml"
}
step "ECO except list" except_case frozen_eco.v
fails() { ! "$@"; }
step "ECO except list stops on a damaged netlist" fails except_case frozen_bad.v

step "early sign-off" bash -c "signoff run signoff/pfs.toml --early $build/3_place.odb -j 4 --out $out/ci-early \
  > $out/ci-early.log 2>&1; status=\$?; tail -n 30 $out/ci-early.log; exit \$status"

wait "$function_job"
function_status=$?
step "lock, design, bench, coverage and mutants" bash -c "[ $function_status -eq 0 ] && { tail -n 40 $out/ci-function.log; grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' $out/ci-function.log; } || { tail -n 60 $out/ci-function.log; exit 1; }"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
