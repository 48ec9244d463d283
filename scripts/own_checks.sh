#!/usr/bin/env bash
# usage: scripts/own_checks.sh [BUILD_DIR]
# the project's own checks on the final database, beside the sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."

build=${1:-build/pfs}
out=build/signoff/own
mkdir -p "$out"
database=$build/6_final.odb
netlist=$build/6_final.v
spef=$build/6_final.spef
failed=()

check() {
  local key=$1
  shift
  echo "== $key"
  "$@" > "$out/$key.log" 2>&1
  local status=$?
  tail -n 8 "$out/$key.log"
  if [ $status -eq 0 ]; then
    echo "own check $key: pass"
  elif grep -q "^$key " signoff/pending 2> /dev/null; then
    echo "own check $key: FAIL (listed in signoff/pending)"
  else
    echo "own check $key: FAIL"
    failed+=("$key")
  fi
}

for file in "$database" "$netlist" "$spef"; do
  [ -s "$file" ] || { echo "own checks: cannot run: no $file"; exit 2; }
done

check scan_flush scripts/scan_flush "$database"
check reset_xcheck scripts/reset_xcheck "$netlist"
check slvt_share scripts/slvt_share.tcl "$database"
check floorplan scripts/check_floorplan.tcl "$database"
check clock_arrival env ARRIVAL_SPEF="$spef" scripts/clock_arrival.tcl "$database"

if [ ${#failed[@]} -gt 0 ]; then
  echo "own checks: ${#failed[@]} failed and not listed: ${failed[*]}"
  exit 1
fi
echo "own checks: every check passed or is listed in signoff/pending"
