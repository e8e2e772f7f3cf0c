#!/bin/sh
# Runs the testbench with one wrong expectation planted at a time, and fails unless every
# plant fails its run with the stated mismatch.
set -u
cd "$(dirname "$0")/../../.."
src=.
out=${FAULTS_OUT:-build/overrange_faults}
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module seille_hfb_tb -Mdir "$out/obj" \
  -o seille_hfb_tb -j 2 \
  $src/rtl/hfb_pkg.sv $(ls $src/rtl/*.sv | grep -v hfb_pkg.sv) tb/macros/*.sv tb/kit_cells.sv \
  $src/model/hfb_model_pkg.sv $src/tb/hfb_tb_pkg.sv $src/tb/seille_hfb_tb.sv \
  > "$out/build.log" 2>&1 || { echo "FAULTS FAIL: the testbench does not build, see $out/build.log"; exit 1; }

# Plant (or a bad case file), the run that must catch it, and the mismatch that shows it was caught
cases=tests/cases/overrange
status=0
while IFS='|' read -r plant test pattern; do
  case $plant in
    expected_bad) extra="+overrange_expected=$cases/expected_bad.hex" ;;
    overrange_bad) extra="+overrange_register=$cases/overrange_bad.hex" ;;
    *) extra="+overrange_fault=$plant" ;;
  esac
  log="$out/$plant.log"
  timeout 120 "$out/obj/seille_hfb_tb" +test=$test $extra +period_ns=1 > "$log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 | cut -c1-10)
  if [ "$plant" = none ]; then
    printf '%-19s %-9s %s\n' "$plant" "reference" "${verdict:-no verdict}, $(grep -c MISMATCH "$log") mismatches"
    continue
  fi
  first=$(grep MISMATCH "$log" | grep -E -m1 "$pattern" | cut -c1-140)
  if [ "$verdict" = "BENCH FAIL" ] && [ -n "$first" ]; then
    printf '%-19s %-9s %s\n' "$plant" "caught" "$first"
  else
    printf '%-19s %-9s %s\n' "$plant" "MISSED" "$log"
    status=1
  fi
done <<'LIST'
none|registers|
count_extra|registers|OVERRANGE reads
tvalid_low_counts|registers|OVERRANGE reads
limit_counts|arith|OVERRANGE
count_wraps|workload|after more than 65,536
clear_wins|held_request|sweep at offset 0
core_reset_keeps|core_reset|OVERRANGE
in_reset_read|core_reset|while the core is in reset
cfg_reset_clears|cfg_reset|OVERRANGE
rate_switch_clears|rate_switch|after a switch
take_once|held_request|lost or counted twice
sweep_order|alt_rate|goes back
expected_bad|arith|overrange record
overrange_bad|arith|overrange case
LIST
if [ $status -eq 0 ]; then echo "FAULTS PASS"; else echo "FAULTS FAIL"; fi
exit $status
