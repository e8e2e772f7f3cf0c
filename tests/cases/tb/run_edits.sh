#!/bin/sh
# Runs the testbench on copies of the RTL with one file edited, and fails unless every edit
# fails its run with the stated mismatch
set -u
cd "$(dirname "$0")/../../.."
out=${EDITS_OUT:-build/tb/edits}
status=0

# Edit script, the RTL file it changes, the run that must catch it, and the mismatch that shows it
while IFS='|' read -r edit target test pattern; do
  work="$out/$edit"
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp rtl/*.sv "$work/rtl/"
  sed -E -f "tests/cases/tb/$edit.sed" "$target" > "$work/rtl/$(basename "$target")"
  if cmp -s "$target" "$work/rtl/$(basename "$target")"; then
    printf '%-26s %-9s %s\n' "$edit" "UNUSED" "the edit leaves $target unchanged"
    status=1
    continue
  fi
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module seille_hfb_tb \
      -Mdir "$work/obj" -o seille_hfb_tb -j 2 \
      "$work/rtl/hfb_pkg.sv" $(ls "$work"/rtl/*.sv | grep -v hfb_pkg.sv) tb/macros/*.sv tb/kit_cells.sv \
      model/hfb_model_pkg.sv tb/hfb_tb_pkg.sv tb/seille_hfb_tb.sv > "$work/build.log" 2>&1; then
    printf '%-26s %-9s %s\n' "$edit" "NO BUILD" "$work/build.log"
    status=1
    continue
  fi
  log="$work/run.log"
  timeout 120 "$work/obj/seille_hfb_tb" +test=$test +period_ns=1 > "$log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 | cut -c1-10)
  first=$(grep MISMATCH "$log" | grep -E -m1 "$pattern" | cut -c1-120)
  if [ "$verdict" = "BENCH FAIL" ] && [ -n "$first" ]; then
    printf '%-26s %-9s %s\n' "$edit" "caught" "$first"
  else
    printf '%-26s %-9s %s\n' "$edit" "MISSED" "$log"
    status=1
  fi
done <<'LIST'
late_reload_lost|rtl/hfb_tap_bank.sv|late_reload|TVALID still low
reload_during_write_back|rtl/hfb_lms.sv|late_reload|TDATA
reload_waiting_reset|rtl/hfb_tap_bank.sv|late_reload|TAP_DATA|TDATA
LIST
if [ $status -eq 0 ]; then echo "EDITS PASS"; else echo "EDITS FAIL"; fi
exit $status
