"""Stream the routed DEF with the cells' and blocks' GDS into one layout."""
import os
import re
import sys

import klayout.db as db

top_name, def_file, out_file = sys.argv[1:4]
gds_files = os.environ["GDS_FILES"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# KLayout takes a relative LEF path from the DEF's folder, and for a macro
# that no LEF holds it makes a dummy without a size, which puts a block in FS
# one block height below its place. Paths are therefore made absolute, and
# every master that the DEF places must be in a LEF.
lef_files = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
macros = {}
for path in lef_files:
    if not os.path.isfile(path):
        sys.exit(f"no LEF file {path}")
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        macros[name] = ("CLASS BLOCK" in body, tuple(float(v) for v in size.groups()) if size else None)

with open(def_file) as handle:
    def_text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
components = def_text[def_text.index("\nCOMPONENTS"):def_text.index("\nEND COMPONENTS")]
block_places = set()
errors = 0
for master in sorted(set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))):
    if master not in macros:
        print(f"ERROR: no LEF holds {master}")
        errors += 1
for master, x, y in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", components, re.M):
    if macros.get(master, (False,))[0]:
        block_places.add((master, round(int(x) / units, 3), round(int(y) / units, 3)))
if errors:
    sys.exit(f"{errors} errors, no GDS written")

# The kit's technology file gives the layer map.
tech = db.Technology()
tech.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {def_file}")

# Abstracts from LEF give way to the full cells of the GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA"):
        if allow_empty.match(cell.name):
            print(f"empty cell {cell.name}: no GDS, as expected")
        else:
            print(f"ERROR: cell {cell.name} has no GDS")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

# Each block's layout covers exactly the place that the DEF gives it.
for inst in result.cell(top_name).each_inst():
    master = inst.cell.name
    if not macros.get(master, (False,))[0] or inst.cell.is_empty():
        continue
    box = inst.dbbox()
    width, height = macros[master][1]
    if inst.dcplx_trans.angle in (90.0, 270.0):
        width, height = height, width
    place = (master, round(box.left, 3), round(box.bottom, 3))
    if place not in block_places or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        print(f"ERROR: {master} at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) "
              f"is not where the DEF places one")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")
# The file is written under a temporary name, so its format is named.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
result.write(out_file, save_options)
print(f"wrote {out_file}")
