import sys

import klayout.db as db

own, partition, merged = sys.argv[1:4]

layout = db.Layout()
layout.read(own)
top = layout.top_cell()

# cells of the same name are joined, so the partition's empty cell takes its layout
layout.read(partition)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        raise SystemExit(f"stray top cell {cell.name} after the merge")
layout.write(merged)
