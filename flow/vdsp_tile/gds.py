import os
import re
import sys

import klayout.db as db

kit = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
output = os.environ["GDS_OUTPUT"]
top_name = os.environ["GDS_TOP"]
vts = ["L", "R", "SL"]

# TECHNOLOGY
# The run-time copy of the kit's layer file lies beside the DEF, since its
# LEF paths count from the DEF's folder: from elsewhere the vias are lost
# with only a warning.
def_folder = os.path.dirname(os.path.abspath(def_file))
lefs = [f"{kit}/lef/asap7_tech_1x_201209.lef"] + [f"{kit}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts]
with open(f"{kit}/KLayout/asap7.lyt") as file:
    text = file.read()
entries = "".join(f"<lef-files>{os.path.relpath(lef, def_folder)}</lef-files>" for lef in lefs)
text = re.sub(r"<lef-files>.*?</lef-files>", entries, text)
technology_file = os.path.join(def_folder, "klayout.lyt")
with open(technology_file, "w") as file:
    file.write(text)

technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options

# ROUTED DEF AND CELL LAYOUTS
# The cells read from LEF are emptied and filled from the kit's GDS; the
# vias that the DEF names stay.
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(f"{kit}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        print(f"Error: cell {cell.name} has no layout in the kit's GDS")
        errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"Error: cell {cell.name} is placed nowhere")
        errors += 1

# PIN SHAPES
# The DEF's pins come on datatype 251 alone. Copied to the drawn metal, the
# pins are metal that the decks trace and the top's wires land on.
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != 251:
        continue
    shapes = merged_top.shapes(index)
    if shapes.is_empty():
        continue
    metal = merged.layer(info.layer, 0)
    merged_top.shapes(metal).insert(shapes)
    copied += shapes.size()
print(f"GDS: {copied} pin shapes copied to drawn metal, {errors} faults")

if errors:
    sys.exit(1)

# No date in the header, so that the same layout streams to the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(output, save_options)
