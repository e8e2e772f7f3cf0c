#!/usr/bin/env bash
# Scan shift simulation of a stitched database: scripts/sim/scan_shift.sh [ODB]
set -u
cd "$(dirname "$0")/../.."

database=${1:-build/flow/final.odb}
report=${SIM_REPORT:-$(dirname "$database")/reports/scan_stitch.txt}
work=${SIM_WORK:-build/sim/scan_shift}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan shift: $*"
  echo "SCAN_SHIFT FAIL"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
[ -f "$report" ] || fail "no stitching report $report"
if [ -n "${SIM_DB_EDIT:-}" ] && [ ! -f "$SIM_DB_EDIT" ]; then
  fail "no edit script $SIM_DB_EDIT"
fi
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Netlist and chain trace
SIM_DB=$database SIM_OUT=$work SIM_REPORT=$report SIM_DB_EDIT=${SIM_DB_EDIT:-} \
  timeout 600 openroad -no_init -exit scripts/sim/scan_netlist.tcl > "$work/trace.log" 2>&1 \
  || fail "netlist or trace did not finish (see $work/trace.log)"
trace=$(grep -E '^trace: (PASS|FAIL)$' "$work/trace.log" | tail -1)
[ -n "$trace" ] || fail "no trace verdict in $work/trace.log"
grep -E '^(netlist|trace|report)' "$work/trace.log"

# The kit has Verilog models only for its RVT cells, and every flavour of a
# cell has the same function, so the LVT and SLVT names are mapped to RVT.
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$work/netlist.v" > "$work/netlist_rvt.v"

# Compile
models=()
for group in AO INVBUF OA SIMPLE; do
  models+=("$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v)")
done
models+=("$(ls "$kit"/asap7sc7p5t_SEQ_RVT_TT_*.v)")
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "no kit model $model"
done
timeout 600 iverilog -g2012 -I "$work" -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "${models[@]}" tb/macros/*.sv "$work/netlist_rvt.v" scripts/sim/scan_shift_tb.sv > "$work/compile.log" 2>&1 \
  || fail "compile failed (see $work/compile.log)"
built=$SECONDS

# Simulate
timeout 1200 vvp -n "$work/scan_shift.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E '^(chain|scan shift)' "$work/sim.log"
[ $status -eq 0 ] || fail "simulation exited with $status (see $work/sim.log)"
simulation=$(grep -E '^SCAN_SHIFT_SIM (PASS|FAIL)$' "$work/sim.log" | tail -1)
[ -n "$simulation" ] || fail "no simulation verdict in $work/sim.log"

echo "scan shift: $database, netlist and compile $((built - start)) s, simulation $((SECONDS - built)) s"
if [ "$trace" != "trace: PASS" ] || [ "$simulation" != "SCAN_SHIFT_SIM PASS" ]; then
  fail "trace ${trace#trace: }, simulation ${simulation#SCAN_SHIFT_SIM }"
fi
echo "SCAN_SHIFT PASS"
