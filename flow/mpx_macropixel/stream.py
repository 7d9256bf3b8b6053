# Partition GDS stream

import os
import re
import sys

import klayout.db as kdb

build = os.environ["MACROPIXEL_BUILD"]
platform_dir = os.environ["PLATFORM_DIR"]
in_def = os.path.join(build, "final.def")
out_gds = os.path.join(build, "final.gds")
cell_gds = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")
design = "mpx_macropixel"

# Copy the platform's technology with absolute LEF paths
# KLayout finds the .lyt's LEF files relative to the DEF's folder, and a
# DEF streamed from elsewhere loses its signal vias with only a warning.
stream_dir = os.path.join(build, "stream")
os.makedirs(stream_dir, exist_ok=True)
with open(os.path.join(platform_dir, "sky130hd.lyt")) as source:
    technology_text = source.read()
lef_paths = [os.path.abspath(os.environ[name]) for name in ("TECH_LEF", "CELL_LEF")]
for path in lef_paths:
    if not os.path.isfile(path):
        sys.exit(f"stream: {path} cannot be read")
lef_files = "".join(f"<lef-files>{path}</lef-files>" for path in lef_paths)
technology_text, replaced = re.subn(r"<lef-files>[^<]*</lef-files>", lef_files, technology_text)
if replaced != 1:
    sys.exit(f"stream: expected one <lef-files> entry in the platform .lyt, found {replaced}")
technology_path = os.path.join(stream_dir, "sky130hd.lyt")
with open(technology_path, "w") as copy:
    copy.write(technology_text)
print(f"stream: technology copied to {technology_path}")

technology = kdb.Technology()
technology.load(technology_path)
options = technology.load_layout_options

# Read only the kit's LEF files
# By default KLayout reads every LEF beside the DEF, which here includes
# the partition's own abstracts.
options.lefdef_config.read_lef_with_def = False

# Read the DEF with the LEF views
layout = kdb.Layout()
layout.read(in_def, options)
top_index = layout.cell(design).cell_index()
via_cells = {cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")}
print(f"stream: read {in_def} with {len(via_cells)} via cells")

# Fail on a via that the wires use and the layout lacks
# A route point in the DEF is followed by the via placed there, if any.
with open(in_def) as source:
    def_text = source.read()
not_vias = {"NEW", "N", "S", "E", "W", "FN", "FS", "FE", "FW", "MASK", "RECT", "VIRTUAL"}
used_vias = set(re.findall(r"\)\s+([A-Za-z_]\w*)", def_text)) - not_vias
missing = sorted(name for name in used_vias if f"VIA_{name}" not in via_cells)
if missing:
    sys.exit(f"stream: {len(missing)} vias of the wires have no layout, such as {missing[:3]}")
print(f"stream: all {len(used_vias)} vias of the wires have layout")

# Replace the LEF views of the cells by the kit's layout
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(cell_gds)
print(f"stream: read {cell_gds}")

# Keep the design's tree alone
final = kdb.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

# Fail on a cell without layout or outside the tree
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is an orphan")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} faults; {out_gds} not written")

final.write(out_gds)
print(f"stream: wrote {out_gds} with {final.cells()} cells")
