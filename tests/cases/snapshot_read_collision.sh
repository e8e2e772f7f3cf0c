#!/bin/sh
# Runs the snapshot collision case and passes only if both snapshot assertions fail
set -u
build=${BUILD_DIR:-$(mktemp -d)}
mkdir -p "$build"
verilator --binary --timing --assert -Wno-fatal --top-module snapshot_read_collision -Mdir "$build" \
    rtl/hfb_pkg.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv \
    rtl/hfb_sram_256x64.sv rtl/hfb_sram_256x32.sv rtl/hfb_snapshot.sv \
    tests/cases/snapshot_read_collision.sv > "$build/build.log" 2>&1 || { echo "FAIL build"; exit 1; }
"$build/Vsnapshot_read_collision" +verilator+error+limit+100 > "$build/run.log" 2>&1
band=$(grep -c "band_half_free" "$build/run.log")
output=$(grep -c "output_half_free" "$build/run.log")
if [ "$band" -gt 0 ] && [ "$output" -gt 0 ]; then
    echo "PASS: the band and output assertions fired ($band, $output)"
    exit 0
fi
echo "FAIL: band assertion fired $band times, output assertion $output times"
exit 1
