"""Write a one-box layout of block_case: make_block.py OUT WIDTH HEIGHT (um)."""
import sys

import klayout.db as db

out_file, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
layout = db.Layout()
layout.dbu = 0.00025
cell = layout.create_cell("block_case")
cell.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, width, height))
layout.write(out_file)
