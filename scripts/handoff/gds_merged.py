import sys

import klayout.db as db

# Usage: gds_merged.py GDS TOP CELL...
gds, top_name, *required = sys.argv[1:]
layout = db.Layout()
layout.read(gds)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    sys.exit(f"gds_merged: FAIL top cells {tops}, expected {top_name}")

# A cell that the writer found no layout for is left as an empty stub
empty = [cell.name for cell in layout.each_cell()
         if cell.child_instances() == 0
         and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())]
missing = [name for name in required if layout.cell(name) is None]
if empty or missing:
    sys.exit(f"gds_merged: FAIL empty cells {empty[:10]}, missing cells {missing}")

box = layout.top_cell().dbbox()
print(f"gds_merged: {gds}, {layout.cells()} cells, none empty, outline {box.width():.3f} x {box.height():.3f} um")
