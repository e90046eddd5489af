import glob
import os
import re
import sys

import klayout.db as db

# inputs: def, gds, top; the kit's folder from FLOW_HOME
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology names its LEF files relative to the DEF's folder, so they
# are given here by absolute path. Without them the wires lose their vias.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", f"{name}.lef")
              for name in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x256")]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1 or top_cells[0].name != top:
    sys.exit(f"gds: the DEF gives the top cells {[cell.name for cell in top_cells]}, not {top}")
top_cell = top_cells[0]

# the cells' own layouts, copied in place of their abstracts
cells = db.Layout()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    cells.read(path)
drawn = {cell.name: cell for cell in cells.each_cell()}

macros = set()
for path in lef_files[1:]:
    macros.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))

# The memories have no layout in the kit and stay empty black boxes.
empty_allowed = re.compile(r"^fake")
missing = []
for cell in list(layout.each_cell()):
    name = cell.name
    if cell.cell_index() == top_cell.cell_index() or name not in macros:
        continue
    if name in drawn:
        cell.clear()
        cell.copy_tree(drawn[name])
    elif empty_allowed.match(name):
        cell.clear()
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")

layout.cleanup()
layout.write(gds_file)
print(f"gds: {top} with {len(drawn)} kit cells written to {gds_file}")
