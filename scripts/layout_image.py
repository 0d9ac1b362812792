import os
import sys
import klayout.db as db
import klayout.lay as lay

platform, def_file, png_file = sys.argv[1:4]
platform = os.path.abspath(platform)
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

# lef views of the seven-layer platform, by absolute path since KLayout
# counts relative ones from the DEF's folder, then the design
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_DFFHQNV2X.lef",
    f"{platform}/lef/fakeram_256x128.lef",
    f"{platform}/lef/fakeram7_64x256.lef",
]
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
# the options hand out copies, so the changed ones are put back
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# M4 to M7: the macros' pins and obstructions on M4, the wires above the
# cells, and the grid's straps; the cells' own outlines, fill included, would
# cover the whole core
colours = {"M4": 0xc0a060, "M5": 0x60a060, "M6": 0x6080c0, "M7": 0xd04040}
for layer in view.each_layer():
    name = layer.source
    metal = name.split(" ")[0].split("/")[0].split(".")[0]
    layer.visible = metal in colours
    if metal in colours:
        layer.frame_color = colours[metal]
        layer.fill_color = colours[metal]
        layer.dither_pattern = 0
view.zoom_fit()
view.save_image(png_file, width, width // 2)
