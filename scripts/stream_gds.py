import os
import re
import sys
import klayout.db as db

platform, def_file, gds_file = sys.argv[1:4]
platform = os.path.abspath(platform)
top_name = "ifu"

# the seven-layer technology: its layer map, and the LEFs by absolute path
# so that no path counts from the DEF's folder
tech = db.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x128.lef",
    f"{platform}/lef/fakeram7_64x256.lef",
]
# the options hand out copies, so the changed ones are put back
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# cell views from the kit's GDS in place of the LEF abstracts
# Only the standard cells are cleared; vias keep their own cells, and the
# macros, which have no GDS in the kit, are emptied to black boxes.
for cell in layout.each_cell():
    if re.search(r"_ASAP7_75t_(L|R|SL)$", cell.name) or cell.name.startswith("fakeram"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# top cell alone, then every cell must have a layout
# The fakeram macros have no GDS in the kit and stay empty, as black boxes.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(layout.cell(top_name))
empty = []
for cell in result.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        empty.append(cell.name)
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty))}")

# nothing above M7: V7, M8, V8 and M9 are GDS layers 75, 80, 85 and 90
above = []
for index in result.layer_indexes():
    info = result.get_info(index)
    if info.layer in (75, 80, 85, 90) and not result.top_cell().begin_shapes_rec(index).at_end():
        above.append(str(info))
if above:
    sys.exit(f"shapes above M7 on {' '.join(above)}")
result.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in result.each_cell())} cells")
