#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/pfs}
eco=build/pfs_eco
out=build/signoff
mkdir -p "$out"
results=$out/ci-results.txt
: > "$results"
rm -f "$out"/ci-*.step

# steps that run in the background record their verdict in the results file
step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    echo "ci: $name passed"
    echo "passed $name" >> "$results"
  else
    echo "ci: $name FAILED"
    echo "FAILED $name" >> "$results"
    return 1
  fi
}

not_run() {
  echo "not run: $*"
  return 1
}

# a sign-off run passes when it exits 0 with a verdict of PARTIAL, OPEN or PASS
signoff_step() {
  local log=$1
  shift
  local status=0
  signoff run "$@" > "$log" 2>&1 || status=$?
  # under load the command can fail to start one of its simulations while the
  # script it wrote is still open (Text file busy); such a run is repeated once,
  # and every other failure stands
  if [ "$status" -ne 0 ] && grep -q 'did not start: .*Text file busy' "$log"; then
    echo "ci: repeated after: $(grep -m1 'Text file busy' "$log")"
    mv "$log" "$log.first"
    status=0
    signoff run "$@" > "$log" 2>&1 || status=$?
  fi
  if [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' "$log"; then
    tail -n 40 "$log"
  else
    tail -n 60 "$log"
    return 1
  fi
}

# function checks beside the flow
step "lock, design, bench, coverage and mutants" signoff_step "$out/ci-function.log" signoff/pfs.toml \
  --only lock,design,bench,coverage,mutants -j 6 --out "$out/ci-function" > "$out/ci-function.step" 2>&1 &

# late change on a patched copy of rtl/ and tb/
# a patch that does not apply leaves a partly patched copy, so nothing else of
# the ECO runs on it
if step "ECO sources" make eco-src ECO_DIR="$eco"; then
  step "ECO lock, design, bench, coverage and mutants" signoff_step "$out/ci-eco-function.log" signoff/pfs_eco.toml \
    --only lock,design,bench,coverage,mutants -j 3 --out "$out/ci-eco-function" > "$out/ci-eco-function.step" 2>&1 &

  # CI does not place the ECO, so its early run takes the synthesised netlist
  {
    if step "ECO synthesis" make eco-synth ECO_DIR="$eco"; then
      step "ECO early sign-off" signoff_step "$out/ci-eco-early.log" signoff/pfs_eco.toml \
        --early "$eco/1_synth.v" -j 2 --out "$out/ci-eco-early"
    else
      step "ECO early sign-off" not_run "no ECO netlist"
    fi
  } > "$out/ci-eco-netlist.step" 2>&1 &
else
  step "ECO lock, design, bench, coverage and mutants" not_run "the patches of eco/ do not apply"
  step "ECO synthesis" not_run "the patches of eco/ do not apply"
  step "ECO early sign-off" not_run "the patches of eco/ do not apply"
fi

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

step "early sign-off" signoff_step "$out/ci-early.log" signoff/pfs.toml --early "$build/3_place.odb" -j 4 \
  --out "$out/ci-early"

wait
for log in "$out"/ci-*.step; do
  cat "$log"
done

grep -E '^(passed|FAILED) ' "$results"
passed=$(grep -c '^passed ' "$results")
failed=$(grep -c '^FAILED ' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
