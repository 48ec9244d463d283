#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=${MODEL_DIR:-$root/model/murphi}
out=${MODEL_OUT:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-3600}
models=${*:-pfs_messages pfs_messages_rerequest pfs_pipeline pfs_pipeline_collide pfs_pipeline_single}

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

mkdir -p "$out" || exit 1
failed=0

for name in $models; do
  log=$out/$name.log
  model=$source_dir/$name.m

  # the late change: an invalid-request answer requests its page once more
  if [ "$name" = pfs_messages_rerequest ]; then
    model=$out/$name.m
    sed -e 's/^  REREQUEST: false;$/  REREQUEST: true;/' "$source_dir/pfs_messages.m" > "$model"
    if [ "$(grep -c -e '^  REREQUEST: true;$' "$model")" -ne 1 ]; then
      echo "model: $name FAIL (configuration not applied)"
      failed=1
      continue
    fi
  fi

  # the collide configuration is the pipeline model with three entries and two page keys
  if [ "$name" = pfs_pipeline_collide ]; then
    model=$out/$name.m
    sed -e 's/^  ENTRIES: 2;$/  ENTRIES: 3;/' -e 's/^  COLLIDE: false;$/  COLLIDE: true;/' \
      -e 's/^  KEYS: 3;$/  KEYS: 2;/' "$source_dir/pfs_pipeline.m" > "$model"
    if [ "$(grep -c -e '^  ENTRIES: 3;$' -e '^  COLLIDE: true;$' -e '^  KEYS: 2;$' "$model")" -ne 3 ]; then
      echo "model: $name FAIL (configuration not applied)"
      failed=1
      continue
    fi
  fi

  # the single configuration looks up one lane a cycle, with the two-place queue of L = 1
  if [ "$name" = pfs_pipeline_single ]; then
    model=$out/$name.m
    sed -e 's/^  LOOKUP_LANES: 2;$/  LOOKUP_LANES: 1;/' -e 's/^  PLACES: 3;$/  PLACES: 2;/' \
      "$source_dir/pfs_pipeline.m" > "$model"
    if [ "$(grep -c -e '^  LOOKUP_LANES: 1;$' -e '^  PLACES: 2;$' "$model")" -ne 2 ]; then
      echo "model: $name FAIL (configuration not applied)"
      failed=1
      continue
    fi
  fi

  # generate and compile
  if ! rumur --quiet --threads "$threads" --deadlock-detection off \
      --output "$out/$name.c" "$model"; then
    echo "model: $name FAIL (rumur)"
    failed=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "model: $name FAIL (cc)"
    failed=1
    continue
  fi

  # check
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')

  if [ "$rc" -eq 124 ]; then
    echo "model: $name FAIL (no result within ${limit} s)"
    failed=1
  elif [ "$rc" -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$explored" ]; then
    echo "model: $name FAIL (exit $rc, see $log)"
    grep -E 'error|failed|not hit' "$log" | head -n 5
    failed=1
  else
    echo "model: $name PASS ($explored, ${seconds} s wall)"
  fi
done

exit $failed
