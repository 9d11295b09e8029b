# Merged GDS of a level

import sys

import pya


def fail(message):
    print(f"check_gds: FAIL {message}")
    sys.exit(1)


def signature(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_instances(), cell.bbox().to_s()


# Read the level's GDS and find its one top cell
layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"{gds_file} has top cells {tops}, not {top_name}")
top = layout.cell(top_name)

# Every cell that the top calls must have a layout, but the black boxes
boxes = set(black_boxes.split())
used = {layout.cell(index).name for index in top.called_cells()}
empty = sorted(name for name in used if layout.cell(name).is_empty() and name not in boxes)
if empty:
    fail(f"{len(empty)} cells without layout, first: {', '.join(empty[:5])}")
lost = sorted(boxes - used)
if lost:
    fail(f"black boxes not placed: {', '.join(lost)}")
print(f"check_gds: {gds_file} has top cell {top_name} over {len(used)} cells, black boxes {', '.join(sorted(boxes))}")

# A partition's cells must be in the level's GDS exactly as in the partition's own
for path in part_gds.split():
    part = pya.Layout()
    part.read(path)
    part_top = part.top_cell()
    if part_top.name not in used:
        fail(f"{top_name} does not place {part_top.name} of {path}")
    names = {part.cell(index).name for index in part_top.called_cells()} | {part_top.name}
    changed = sorted(name for name in names
                     if not layout.has_cell(name)
                     or signature(layout, layout.cell(name)) != signature(part, part.cell(name)))
    if changed:
        fail(f"{len(changed)} cells of {path} differ in {gds_file}, first: {', '.join(changed[:5])}")
    print(f"check_gds: {part_top.name} and its {len(names) - 1} cells match {path}")
