#!/usr/bin/env bash
# Run one flow stage unless the content of its inputs is unchanged.
# Usage: flow/stage.sh NAME OUTPUT INPUT... -- COMMAND...
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift

build=${FLOW_BUILD:-build/flow}
mkdir -p "$build/logs" "$build/reports"
stamp=$build/$name.stamp
log=$build/logs/$name.log

# The stamp holds the hash of every input's content and of the command line.
digest=$( { sha256sum "${inputs[@]}"; echo "$*"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "flow: $name is up to date"
    exit 0
fi

rm -f "$stamp"
echo "flow: $name"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log"
    echo "flow: $name failed, see $log" >&2
    exit 1
fi
seconds=$(( $(date +%s) - start ))
echo "$digest" > "$stamp"
echo "$name $seconds" >> "$build/reports/stage_times.txt"
echo "flow: $name done in $seconds s"
