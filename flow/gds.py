# GDS from the final DEF, with the kit's cell layouts in place of their LEF views
import os
import sys

import klayout.db as db

build = os.environ.get("FLOW_BUILD", "build/flow")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths in the technology file are relative to the DEF's folder, so the
# list is given here in full.
vts = ["L", "R", "SL"]
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts
] + [os.path.join(platform, "lef", f"{name}.lef") for name in ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64")]
layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]
for path in lef_files + layout_files:
    if not os.path.isfile(path):
        sys.exit(f"gds: {path} is missing")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = layout_files
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.top_cell()
if top is None or top.name != "seille_hfb":
    sys.exit("gds: the DEF gave no seille_hfb top cell")

# The SRAMs come as abstracts only, so their cells hold the LEF's pins.
abstract = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("fake"))
missing = sorted(
    cell.name for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("fake")
)
if missing:
    sys.exit("gds: no layout for " + ", ".join(missing[:20]))

layout.write(os.path.join(build, "final.gds"))
print(f"gds: wrote {build}/final.gds with {layout.cells()} cells, SRAM abstracts {', '.join(abstract)}")
