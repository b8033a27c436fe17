import re
import sys

import klayout.db as db

# TopVia2 lands on TopMetal2, so neither may appear in the block
CHIP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}

failures = []

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"top cells: {' '.join(tops)}")
if tops != ["ccm"]:
    failures.append(f"top cells {tops}, expected ccm alone")

# outline from the abstract
size = None
with open(lef) as abstract:
    for line in abstract:
        found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if found:
            size = (float(found.group(1)), float(found.group(2)))
            break
if size is None:
    failures.append(f"no SIZE in {lef}")

if tops:
    top = layout.cell(tops[0])
    cells = [top] + [layout.cell(index) for index in top.called_cells()]

    # layer list
    print(f"{'layer':<10} {'shapes':>10} {'cells':>6}")
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        shapes = 0
        holders = 0
        for cell in cells:
            count = cell.shapes(index).size()
            shapes += count
            holders += count > 0
        if shapes == 0:
            continue
        print(f"{info.layer}/{info.datatype:<7} {shapes:>10} {holders:>6}")
        if info.layer in CHIP_LAYERS:
            failures.append(f"shapes on {CHIP_LAYERS[info.layer]} ({info.layer}/{info.datatype}): {shapes}")

    # cells without content, apart from the SRAMs' placeholders
    allowed = re.compile(allow) if allow else None
    empty = [cell.name for cell in cells if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))]
    if empty:
        failures.append(f"empty cells: {len(empty)}, first {' '.join(sorted(empty)[:5])}")

    box = top.dbbox()
    print(f"top cell box: {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    if size and (abs(box.left) > 0.001 or abs(box.bottom) > 0.001
                 or abs(box.right - size[0]) > 0.001 or abs(box.top - size[1]) > 0.001):
        failures.append(f"top cell box differs from the abstract's {size[0]} x {size[1]}")

if failures:
    print(f"readback_gds: FAIL ({'; '.join(failures)})")
    sys.exit(1)
print("readback_gds: PASS")
