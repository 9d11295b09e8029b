# GDS of a routed level

import os
import re
import sys

import pya

PLATFORM_DIR = os.environ["PLATFORM_DIR"]


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# Read the DEF through the kit's layer map, with every LEF given by its full path
technology = pya.Technology()
technology.load(os.path.join(PLATFORM_DIR, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge_gds: read {def_file}, top cell {top.name}, {layout.cells()} cells")

# Empty every cell that the LEF views made, so that only the kit's layouts fill them. The via
# cells that the DEF reader builds (VIA_*) keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the cell layouts into the same layout, where they take the place of the cells of the same
# name. A cell that two files hold, such as a kit cell inside a level's GDS, is then not drawn twice.
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files.split():
    layout.read(path, replace)
    print(f"merge_gds: read {path}")

# Every cell must have a layout now, but the black boxes, macros that have none of their own
boxes = set(black_boxes.split())
used = set()
for index in top.called_cells():
    used.add(layout.cell(index).name)
empty = sorted(name for name in used if layout.cell(name).is_empty() and name not in boxes)
if empty:
    fail(f"{len(empty)} cells have no layout, first: {', '.join(empty[:5])}")
missing = sorted(boxes - used)
if missing:
    fail(f"black boxes not in the design: {', '.join(missing)}")

# Every via that the DEF's wiring names must have a cell with shapes, or a LEF that defines
# vias was not read, and the reader only warns about that
with open(def_file) as channel:
    text = channel.read()
wiring = "".join(re.findall(r"^(?:SPECIAL)?NETS .*?^END (?:SPECIAL)?NETS", text, re.S | re.M))
if not wiring:
    fail(f"no NETS section in {def_file}")
vias = set(re.findall(r"\)\s+([A-Za-z_]\w*)", wiring)) - {"NEW", "RECT", "MASK", "VIRTUAL"}
lost = sorted(name for name in vias
              if not layout.has_cell(f"VIA_{name}") or layout.cell(f"VIA_{name}").is_empty())
if lost:
    fail(f"{len(lost)} vias of the wiring have no layout, first: {', '.join(lost[:5])}")

# Write the top cell and all that it calls, without time stamps, so that a rerun gives the same file
keep = pya.SaveLayoutOptions()
keep.select_cell(top.cell_index())
keep.gds2_write_timestamps = False
layout.write(out_file, keep)
print(f"merge_gds: wrote {out_file} with {len(used)} cells, black boxes: {', '.join(sorted(boxes))}")
