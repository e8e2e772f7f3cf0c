# Hand-off GDS: the flow's layout, once its fill cells are seen in it
# scripts/views/gds.py SOURCE [TARGET]; without a target it only reads SOURCE
import shutil
import sys

import klayout.db as db

source = sys.argv[1]
target = sys.argv[2] if len(sys.argv) > 2 else None

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
if top is None or top.name != "seille_hfb":
    sys.exit(f"views gds: {source} has no seille_hfb top cell")

counts = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    kind = next((prefix for prefix in ("FILLER", "DECAP", "TAPCELL") if name.startswith(prefix)), "other cells and vias")
    counts[kind] = counts.get(kind, 0) + instance.size()
if not counts.get("FILLER"):
    sys.exit(f"views gds: {source} holds no fill cells")

summary = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
if target:
    shutil.copyfile(source, target)
    print(f"views gds: {target} from {source}, top-level instances: {summary}")
else:
    print(f"views gds: {source} read, top-level instances: {summary}")
