import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print(f"{cell.name} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}")
