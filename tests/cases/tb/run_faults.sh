#!/bin/sh
# Runs the testbench around hfb_faulty_dut and fails unless every planted fault fails its run
set -u
cd "$(dirname "$0")/../../.."
out=${FAULTS_OUT:-build/tb/faults}
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DHFB_DUT=hfb_faulty_dut \
  --top-module seille_hfb_tb -Mdir "$out/obj" -o seille_hfb_tb -j 2 \
  rtl/hfb_pkg.sv $(ls rtl/*.sv | grep -v hfb_pkg.sv) tb/macros/*.sv tb/kit_cells.sv \
  model/hfb_model_pkg.sv tb/hfb_tb_pkg.sv tests/cases/tb/hfb_faulty_dut.sv tb/seille_hfb_tb.sv \
  > "$out/build.log" 2>&1 || { echo "FAULTS FAIL: the testbench does not build, see $out/build.log"; exit 1; }

# Fault, the run that must catch it, and the mismatch that shows it was caught
status=0
while IFS='|' read -r fault test pattern; do
  if [ "$fault" = arith_expected ]; then
    extra="+arith_expected=tests/cases/arith/expected_bad.hex"
  else
    extra="+fault=$fault"
  fi
  log="$out/$fault.log"
  timeout 120 "$out/obj/seille_hfb_tb" +test=$test $extra +period_ns=1 > "$log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 | cut -c1-10)
  if [ "$fault" = none ]; then
    printf '%-15s %-9s %s\n' "$fault" "reference" "${verdict:-no verdict}, $(grep -c MISMATCH "$log") mismatches"
    continue
  fi
  first=$(grep MISMATCH "$log" | grep -E -m1 "$pattern" | cut -c1-120)
  if [ "$verdict" = "BENCH FAIL" ] && [ -n "$first" ]; then
    printf '%-15s %-9s %s\n' "$fault" "caught" "$first"
  else
    printf '%-15s %-9s %s\n' "$fault" "MISSED" "$log"
    status=1
  fi
done <<'LIST'
none|workload|
tdata_flip|workload|TDATA
tvalid_drop|workload|TVALID 0, expected 1
tvalid_glitch|registers|TVALID
latency|workload|TDATA
band_flip|registers|TDATA
valid_flip|registers|TVALID
rdata_flip|registers|reads
ack_spurious|workload|cfg_ack high without a request
tap_write|workload|TAP_DATA|TDATA
step_write|workload|TAP_DATA|TDATA
threshold_nudge|calibration|TAP_DATA|TDATA
rate_ack_early|rate_switch|clk_b edges
arith_expected|arith|arith record
held_ack_drop|held_request|cfg_ack fell
held_rdata|held_request|cfg_rdata
held_repeat|held_request|TVALID 0, expected 1|register 001 reads|register 016 reads
LIST
if [ $status -eq 0 ]; then echo "FAULTS PASS"; else echo "FAULTS FAIL"; fi
exit $status
