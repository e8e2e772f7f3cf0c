#!/usr/bin/env bash
# Run a check on a bad input and require it to fail for the stated reason:
# scripts/sim/expect_fail.sh CASE PATTERN COMMAND...
set -u
cd "$(dirname "$0")/../.."

[ $# -ge 3 ] || { echo "usage: $0 CASE PATTERN COMMAND..."; exit 1; }
case_name=$1
pattern=$2
shift 2
mkdir -p build/sim/cases
log=build/sim/cases/$case_name.log

# Each case works in its own folder, so the good run's files stay.
SIM_WORK=build/sim/cases/$case_name "$@" > "$log" 2>&1
status=$?
verdict=$(tail -1 "$log")

if [ $status -eq 0 ] || [[ "$verdict" != *" FAIL" ]]; then
  echo "bad input $case_name: the check passed it (exit $status, '$verdict', see $log)"
  exit 1
fi
if ! grep -qE -- "$pattern" "$log"; then
  echo "bad input $case_name: the check failed without '$pattern' (see $log)"
  exit 1
fi
grep -E -m 3 -- "$pattern" "$log"
echo "bad input $case_name: refused ($verdict)"
