import os
import sys

import pya

platform_dir = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_FILE"]
cell_gds = os.environ["GDS_CELLS"].split()
lef_files = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
empty_allowed = os.environ.get("GDS_ALLOW_EMPTY", "")

# READ THE ROUTED DEF
# The technology's LEF paths count from the DEF's folder, so the LEFs are named
# here by absolute path, or the signal vias would be lost with a warning only.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The LEF views of the cells are replaced by the kit's layouts. A macro that the
# kit ships no layout for stays an empty cell, as in the stock flow.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
library_cells = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

unexpected = []
for cell in layout.each_cell():
    if cell.name not in macros:
        continue
    if cell.name in library_cells:
        cell.clear()
    elif empty_allowed and cell.name.startswith(empty_allowed):
        cell.clear()
        print(f"{cell.name} has no layout and stays an empty cell")
    else:
        unexpected.append(cell.name)
if unexpected:
    print(f"cells without a layout: {' '.join(sorted(unexpected))}", file=sys.stderr)
    sys.exit(1)
for path in cell_gds:
    layout.read(path)

# WRITE THE TOP CELL ALONE
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top.name)
output_top.copy_tree(top)
output.write(gds_file)
print(f"wrote {gds_file}: {len(list(output.each_cell()))} cells")
