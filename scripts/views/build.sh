#!/usr/bin/env bash
# Hand-off views from the routed database: scripts/views/build.sh VIEWS_DIR DATABASE GDS
set -euo pipefail
cd "$(dirname "$0")/../.."

[ $# -eq 3 ] || { echo "usage: $0 VIEWS_DIR DATABASE GDS"; exit 1; }
export VIEWS_DIR=$1
export VIEWS_DB=$2
gds=$3
for input in "$VIEWS_DB" "$gds"; do
  [ -f "$input" ] || { echo "views: $input is missing"; exit 1; }
done

# The views are rebuilt only when the content of an input changes.
stamp=$VIEWS_DIR/views.stamp
digest=$(sha256sum "$VIEWS_DB" "$gds" constraints/*.sdc flow/settings.tcl flow/views_*.tcl scripts/views/*.{sh,py,tcl,sdc} | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "views: $VIEWS_DIR is up to date"
  exit 0
fi

openroad_run="openroad -no_init -exit"
rm -rf "$VIEWS_DIR"
mkdir -p "$VIEWS_DIR/logs"
times=$VIEWS_DIR/times.txt
: > "$times"

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "views: $name"
  if ! "$@" > "$VIEWS_DIR/logs/$name.log" 2>&1; then
    tail -n 20 "$VIEWS_DIR/logs/$name.log"
    echo "views: $name failed, see $VIEWS_DIR/logs/$name.log"
    exit 1
  fi
  echo "$name $((SECONDS - start))" >> "$times"
}

# Constraints as sign-off reads them
mkdir -p "$VIEWS_DIR/sdc"
cp constraints/{full_span,alt_rate,scan_shift,clocks,north,crossings}.sdc "$VIEWS_DIR/sdc/"

# Run-time constraints for the timing models
# The models are written without the port drivers, because write_timing_model
# counts a driving cell on the clock port into every arc. The held-open clock
# gates are released before the SDC measures the mean clock arrival.
runtime=$VIEWS_DIR/sdc_runtime
mkdir -p "$runtime"
cp constraints/{full_span,alt_rate,scan_shift,clocks,north,crossings}.sdc scripts/views/release_gates.sdc "$runtime/"
sed -i '/^set_driving_cell /d' "$runtime/clocks.sdc"
for mode in full_span alt_rate scan_shift; do
  sed -i 's|^source /opt/signoff/sdc.tcl$|source $constraint_dir/release_gates.sdc\n\n&|' "$runtime/$mode.sdc"
  grep -q release_gates "$runtime/$mode.sdc" || { echo "views: $mode.sdc sources no /opt/signoff/sdc.tcl to release the gates ahead of"; exit 1; }
done

# Parasitics, then one session for each model
step extract $openroad_run flow/views_extract.tcl
for model in full_span:SS full_span:FF alt_rate:SS alt_rate:FF scan_shift:SS; do
  mode=${model%:*}
  corner=${model#*:}
  step "model_${mode}_${corner,,}" env VIEWS_MODE=$mode VIEWS_CORNER=$corner $openroad_run flow/views_timing.tcl
done

# Abstract, netlists and layout
step lef $openroad_run flow/views_lef.tcl
step netlist $openroad_run flow/views_netlist.tcl
step gds python3 scripts/views/gds.py "$gds" "$VIEWS_DIR/seille_hfb.gds"

step budgets python3 scripts/views/budgets.py "$VIEWS_DIR"

echo "$digest" > "$stamp"
echo "views: written into $VIEWS_DIR in $(awk '{s += $2} END {print s}' "$times") s"
