# ============================================================================
# gds.py
# Routed top merged with its cells and slices
# ============================================================================

import os
import re
import sys

import pya

# ---------------------------------------------------------------- inputs
# def_file, gds_file, platform, settings, slice_lef and slice_gds come from
# klayout's -rd options.
settings = open(settings).read()


def setting(name):
    found = re.search(r"^set\s+%s\s+(\{[^}]*\}|\S+)" % name, settings, re.M)
    if not found:
        sys.exit("gds: setting %s not found" % name)
    return found.group(1).strip("{}").split()


slice_master = setting("slice_master")[0]
lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
lef_files += [os.path.abspath(slice_lef)]
cell_gds = [os.path.join(platform, "gds", name) for name in setting("gds_masters")]

# ---------------------------------------------------------------- read top
# LEF paths are given in full, because the technology file counts its own
# from the DEF's folder and a via-less stream would follow.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_layout_files = cell_gds
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ---------------------------------------------------------------- slices
# The slice stream fills the abstract's cell. Cells that the stream shares
# with the top, the slice and the platform's standard cells, are emptied
# first, since a read adds to a cell of the same name.
if layout.cell(slice_master) is None:
    sys.exit("gds: the top has no %s" % slice_master)

slice_layout = pya.Layout()
slice_layout.read(slice_gds)
source = slice_layout.cell(slice_master)
if source is None or source.bbox().empty():
    sys.exit("gds: %s holds no layout of %s" % (slice_gds, slice_master))

for cell in slice_layout.each_cell():
    shared = layout.cell(cell.name)
    if shared is not None:
        shared.clear()

layout.read(slice_gds)
top = layout.cell(top.name)

# ---------------------------------------------------------------- cells
# Every other cell must come from the platform's layouts or the slice
# stream. The slice's SRAMs have no layout and stay empty black boxes.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("fakeram"):
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        missing.append(cell.name)

if missing:
    sys.exit("gds: no layout for %s" % ", ".join(sorted(missing)[:20]))

# ---------------------------------------------------------------- write
layout.write(gds_file)
print("gds: %s, %d cells, top %s" % (gds_file, layout.cells(), top.name))
