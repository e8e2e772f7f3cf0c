#!/bin/bash
# Bad inputs of the rate-switch check. Each must fail with the fault it names.
set -u
cd "$(dirname "$0")/../.."
database=${1:-build/flow/final.odb}
folder=${2:-build/rate_switch}
shift $(( $# < 2 ? $# : 2 ))
stem=$(basename "$database" .odb)
mkdir -p "$folder"
status=0
for case in tests/cases/rate_switch_*.json; do
  name=$(basename "$case" .json)
  expect=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["expect"])' "$case") || exit 1
  log=$folder/$name.log
  if python3 scripts/rate_switch/check.py "$database" --case "$case" --out "$folder/$name" \
       --extract-dir "$folder/extract/$stem" "$@" > "$log" 2>&1; then
    echo "rate_switch cases: $name passed, but must fail"
    status=1
  elif grep -q "^FAULT .*$expect" "$log"; then
    echo "rate_switch cases: $name refused ($expect)"
  else
    echo "rate_switch cases: $name failed without the fault '$expect' (see $log)"
    status=1
  fi
done
exit $status
