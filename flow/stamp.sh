#!/bin/sh
set -eu
stamp=$1
settings=$2
shift 2

manifest=$(mktemp)
trap 'rm -f "$manifest"' EXIT
printf 'settings %s\n' "$settings" > "$manifest"
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp.sh: input $input is missing" >&2
    exit 1
  fi
  printf '%s %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input" >> "$manifest"
done

# The stamp is rewritten only when the manifest differs, so that make, which
# compares dates, reruns a stage on a change of content alone.
if [ -f "$stamp" ] && cmp -s "$manifest" "$stamp"; then
  exit 0
fi
if [ -f "$stamp" ]; then
  echo "inputs of $(basename "$stamp" .inputs.sha) changed:"
  diff "$stamp" "$manifest" | sed -n 's/^> /  /p'
fi
cat "$manifest" > "$stamp"
