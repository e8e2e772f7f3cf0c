#!/usr/bin/env bash
# Bad views that the view check must refuse: scripts/views/cases.sh VIEWS_DIR
set -u
cd "$(dirname "$0")/../.."

[ $# -eq 1 ] || { echo "usage: $0 VIEWS_DIR"; exit 1; }
views=$1
mkdir -p "$views/cases"
failed=0

# case, edited view, edit, the line that the check must print
cases=(
  "views_lef_missing_pin seille_hfb.lef FAIL lef seille_hfb.lef: missing 1: cfg_ack$"
  "views_liberty_missing_pin seille_hfb_full_span_ss.lib FAIL liberty seille_hfb_full_span_ss: missing 1: m_axis_tvalid$"
  "views_spef_missing_port seille_hfb_ss.spef FAIL spef seille_hfb_ss.spef: missing 1: band2_valid$"
)
for entry in "${cases[@]}"; do
  read -r name view pattern <<< "$entry"
  log=$views/cases/$name.log
  scripts/views/check.sh --edit "$view" "tests/cases/$name.sed" "$views" "$views/cases/$name" > "$log" 2>&1
  status=$?
  verdict=$(tail -1 "$log")
  if [ $status -eq 0 ] || [ "$verdict" != "views-check: FAIL" ]; then
    echo "views-cases: $name passed the view check (exit $status, '$verdict', see $log)"
    failed=1
  elif ! grep -qE -- "^$pattern" "$log"; then
    echo "views-cases: $name failed without '$pattern' (see $log)"
    failed=1
  else
    grep -E -- "^FAIL" "$log" | head -3
    echo "views-cases: $name refused"
  fi
done
exit $failed
