#!/usr/bin/env bash
# Read every hand-off view back with the tool that consumes it, and compare
# its ports with the simulation netlist's:
# scripts/views/check.sh [--edit VIEW SEDSCRIPT] VIEWS_DIR WORK
set -u
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

edit_view=""
if [ "${1:-}" = --edit ]; then
  edit_view=$2
  edit_script=$3
  shift 3
fi
[ $# -eq 2 ] || { echo "usage: $0 [--edit VIEW SEDSCRIPT] VIEWS_DIR WORK"; exit 1; }
views=$1
work=$2
rm -rf "$work"
mkdir -p "$work/logs"
failed=0

# Bad input: every view but one linked, that one edited
if [ -n "$edit_view" ]; then
  mkdir -p "$work/views"
  for file in "$views"/*; do
    case $(basename "$file") in
      check|cases) ;;
      *) ln -s "$(realpath "$file")" "$work/views/" ;;
    esac
  done
  rm -f "$work/views/$edit_view"
  sed -f "$edit_script" "$views/$edit_view" > "$work/views/$edit_view"
  if cmp -s "$views/$edit_view" "$work/views/$edit_view"; then
    echo "views-check: $edit_script changed nothing in $edit_view"
    echo "views-check: ERROR FAIL"
    exit 1
  fi
  echo "views-check: $edit_view edited by $edit_script"
  views=$work/views
fi

models="full_span_ss full_span_ff alt_rate_ss alt_rate_ff scan_shift_ss"
required="seille_hfb.gds seille_hfb.lef seille_hfb.v seille_hfb_lvs.v seille_hfb_ss.spef seille_hfb_ff.spef port_budgets.txt"
for model in $models; do
  required="$required seille_hfb_$model.lib"
done
for sdc in full_span alt_rate scan_shift clocks north crossings; do
  required="$required sdc/$sdc.sdc"
done
for file in $required; do
  if [ ! -s "$views/$file" ]; then
    echo "FAIL $file: missing or empty"
    failed=1
  fi
done

# One reading tool, with a time limit; a crash or time-out fails the view
run() {
  local name=$1
  shift
  if ! timeout 1800 "$@" > "$work/logs/$name.log" 2>&1; then
    echo "FAIL $name: the reading tool stopped (see $work/logs/$name.log)"
    tail -n 5 "$work/logs/$name.log" | sed 's/^/  /'
    failed=1
  fi
}

# Constraints as committed
for sdc in full_span alt_rate scan_shift clocks north crossings; do
  if [ -f "$views/sdc/$sdc.sdc" ] && ! cmp -s "constraints/$sdc.sdc" "$views/sdc/$sdc.sdc"; then
    echo "FAIL sdc/$sdc.sdc: differs from constraints/$sdc.sdc"
    failed=1
  fi
done

# Layout by KLayout
run gds python3 scripts/views/gds.py "$views/seille_hfb.gds"

# Netlists by Yosys
run netlist_sim env VIEWS_NETLIST="$views/seille_hfb.v" VIEWS_KIND=sim VIEWS_OUT="$work/netlist_sim.ports" \
  yosys -q -c scripts/views/check_netlist.tcl
run netlist_lvs env VIEWS_NETLIST="$views/seille_hfb_lvs.v" VIEWS_KIND=lvs VIEWS_OUT="$work/netlist_lvs.ports" \
  yosys -q -c scripts/views/check_netlist.tcl

# LEF and Liberty by OpenROAD
run lef env VIEWS_LEF="$views/seille_hfb.lef" VIEWS_OUT="$work/lef.ports" \
  openroad -no_init -exit scripts/views/check_lef.tcl
for model in $models; do
  run "liberty_$model" env VIEWS_LIB="$views/seille_hfb_$model.lib" VIEWS_OUT="$work/liberty_seille_hfb_$model.ports" \
    openroad -no_init -exit scripts/views/check_liberty.tcl
done

# SPEF by OpenSTA on the simulation netlist
# Every loaded net must carry parasitics, and the reader must raise no warning.
for corner in ss ff; do
  run "spef_$corner" env VIEWS_NETLIST="$views/seille_hfb.v" VIEWS_SPEF="$views/seille_hfb_$corner.spef" \
    sta -no_init -exit scripts/views/check_spef.tcl
  log=$work/logs/spef_$corner.log
  if [ -f "$log" ]; then
    warnings=$(grep -E '^(Warning|Error)' "$log" | grep -v -c '^Warning 1212:')
    unannotated=$(sed -n 's/^spef: \([0-9]*\) drivers of loaded nets unannotated.*/\1/p' "$log")
    if [ "$warnings" != 0 ]; then
      echo "FAIL spef seille_hfb_$corner.spef: $warnings warnings or errors while reading (see $log)"
      failed=1
    fi
    if [ "${unannotated:-none}" != 0 ]; then
      echo "FAIL spef seille_hfb_$corner.spef: ${unannotated:-no count of} unannotated drivers of loaded nets (see $log)"
      failed=1
    fi
  fi
done

python3 scripts/views/compare_ports.py "$work" "$views" || failed=1

if [ $failed = 1 ]; then
  echo "views-check: FAIL"
  exit 1
fi
echo "views-check: PASS"
