#!/usr/bin/env bash
# Area breakdown of a built flow folder: scripts/area/breakdown.sh FLOW_FOLDER OUT_FOLDER
set -euo pipefail
flow=$1
out=$2
mkdir -p "$out"
stages="floorplan macro_place pdn tapcell scan_swap global_place detail_place scan_stitch cts global_route detail_route eco"
for stage in $stages; do
    [ -f "$flow/$stage.odb" ] || { echo "area: no $flow/$stage.odb" >&2; exit 1; }
done

# Cell lists, four sessions at a time
pids=()
for stage in $stages; do
    AREA_DB=$flow/$stage.odb AREA_OUT=$out/$stage.txt openroad -no_init -exit scripts/area/dump_cells.tcl \
        > "$out/$stage.log" 2>&1 &
    pids+=($!)
    if [ ${#pids[@]} -ge 4 ]; then
        for pid in "${pids[@]}"; do wait "$pid"; done
        pids=()
    fi
done
for pid in "${pids[@]}"; do wait "$pid"; done
for stage in $stages; do
    grep -q '^dump_cells:' "$out/$stage.log" || { echo "area: dump of $stage failed, see $out/$stage.log" >&2; exit 1; }
done

AREA_DB=$flow/eco.odb AREA_OUT=$out/hold_buffers.txt openroad -no_init -exit scripts/area/hold_buffers.tcl > "$out/hold_buffers.log" 2>&1
grep -q '^hold_buffers:' "$out/hold_buffers.log" || { echo "area: hold-buffer list failed" >&2; exit 1; }
AREA_DB=$flow/eco.odb AREA_OUT=$out/repair_trees.txt openroad -no_init -exit scripts/area/repair_trees.tcl > "$out/repair_trees.log" 2>&1
grep -q '^repair_trees:' "$out/repair_trees.log" || { echo "area: repair-tree list failed" >&2; exit 1; }
python3 scripts/area/breakdown.py "$out" "$flow/reports/floorplan.txt" > "$out/breakdown.txt"
echo "area: $out/breakdown.txt"
