# ============================================================================
# gds.py
# Routed DEF merged with the cells' layouts
# ============================================================================

import os
import re
import sys

import pya

# ---------------------------------------------------------------- inputs
# def_file, gds_file, platform and settings come from klayout's -rd options.
settings = open(settings).read()


def setting(name):
    found = re.search(r"^set\s+%s\s+(\{[^}]*\}|\S+)" % name, settings, re.M)
    if not found:
        sys.exit("gds: setting %s not found" % name)
    return found.group(1).strip("{}").split()


sram_master = setting("sram_master")[0]
lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
lef_files += [os.path.join(lef_dir, "%s.lef" % sram_master)]
cell_gds = [os.path.join(platform, "gds", name) for name in setting("gds_masters")]

# ---------------------------------------------------------------- read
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

# ---------------------------------------------------------------- cells
# Every cell must come from the platform's layouts. The SRAM has none there
# and stays an empty black box.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith(sram_master):
        cell.clear()
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        missing.append(cell.name)

if missing:
    sys.exit("gds: no layout for %s" % ", ".join(sorted(missing)[:20]))

# ---------------------------------------------------------------- write
layout.write(gds_file)
print("gds: %s, %d cells, top %s" % (gds_file, layout.cells(), top.name))
