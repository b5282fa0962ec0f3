# Stream a routed level to GDS with the layouts of its cells and partitions
#
# $PYTHON_EXE flow/common/gds.py DEF GDS TOP, with GDS_LEFS (macro and partition LEFs) and
# GDS_LAYOUTS (partition GDS files) in the environment

import os
import re
import sys

import klayout.db as db

def_file, gds_file, top_name = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
extra_lefs = os.environ.get("GDS_LEFS", "").split()
extra_layouts = os.environ.get("GDS_LAYOUTS", "").split()

# The SRAM and register file views have no layout, and they stay empty cells as in the platform.
empty_allowed = re.compile(r"^fake(ram|regfile)")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths are given in full, since the technology's own paths count from the DEF's folder.
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "SL", "R")
] + [os.path.abspath(path) for path in extra_lefs]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit("gds: no cell %s in %s" % (top_name, def_file))

# Every cell but the top and the vias is emptied and then filled from the cell libraries and the
# partitions' own GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# A partition's GDS carries the cells again, so each cell read later replaces the one before.
cell_layouts = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("L", "SL", "R")]
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in cell_layouts + extra_layouts:
    layout.read(path, replace)

errors = 0
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
for cell in result.each_cell():
    if cell.name == top_name or not cell.is_empty():
        continue
    if empty_allowed.match(cell.name):
        print("gds: %s stays empty, as it has no layout" % cell.name)
    else:
        print("gds: ERROR %s has no layout" % cell.name)
        errors += 1
for cell in result.each_cell():
    if cell.name != top_name and cell.parent_cells() == 0:
        print("gds: ERROR orphan cell %s" % cell.name)
        errors += 1

result.write(gds_file)
print("gds: %s written, %d cells, %d errors" % (gds_file, result.cells(), errors))
sys.exit(1 if errors else 0)
