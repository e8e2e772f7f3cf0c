#!/bin/sh
# Calibration on white bands must leave a designed tap set in place. Extra arguments go to the
# bench as plusargs.
set -u
cd "$(dirname "$0")/../.."
out=${CALIBRATION_HOLD_OUT:-build/calibration_hold}
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module seille_hfb_tb -Mdir "$out/obj" \
  -o seille_hfb_tb -j 4 \
  rtl/hfb_pkg.sv $(ls rtl/*.sv | grep -v hfb_pkg.sv) tb/macros/*.sv tb/kit_cells.sv \
  model/hfb_model_pkg.sv tb/hfb_tb_pkg.sv tb/seille_hfb_tb.sv \
  > "$out/build.log" 2>&1 || { echo "calibration-hold: the testbench does not build, see $out/build.log"; exit 1; }

timeout 120 "$out/obj/seille_hfb_tb" +test=calibration_hold +period_ns=1 "$@" > "$out/run.log" 2>&1
grep -E '^(FIGURE calibration_hold|MISMATCH)' "$out/run.log"
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/run.log" | tail -1)
if [ "$verdict" = "BENCH PASS" ]; then
  echo "calibration-hold: pass"
  exit 0
fi
echo "calibration-hold: ${verdict:-no verdict}, see $out/run.log"
exit 1
