import sys

import pya

layout = pya.Layout()
layout.read(gds)
names = [cell.name for cell in layout.top_cells()]
if names != [top]:
    print(f"FAIL {gds}: top cells {names}, not {top}")
    sys.exit(1)

failed = 0
for name in cells.split():
    cell = layout.cell(name)
    if cell is None or cell.bbox().empty():
        print(f"FAIL {gds}: cell {name} has no layout")
        failed += 1
        continue
    box = cell.dbbox()
    print(f"{name}: {box.width():.3f} x {box.height():.3f} um, {cell.child_cells()} child cells")
sys.exit(1 if failed else 0)
