import sys
import klayout.db as db
import klayout.lay as lay

platform, def_file, png_file = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

# lef views of the seven-layer platform, then the design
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

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# cell and macro outlines, M5 and M6 wires, and M7, where the grid's top
# straps run
colours = {"M5": 0x60a060, "M6": 0x6080c0, "M7": 0xd04040}
for layer in view.each_layer():
    name = layer.source
    metal = name.split(" ")[0].split("/")[0].split(".")[0]
    layer.visible = "OUTLINE" in name or metal in colours
    if "OUTLINE" in name:
        layer.frame_color = 0x404040
        layer.fill_color = 0xb0c4de
        layer.dither_pattern = 1
    elif metal in colours:
        layer.frame_color = colours[metal]
        layer.fill_color = colours[metal]
        layer.dither_pattern = 0
view.zoom_fit()
view.save_image(png_file, width, width // 2)
