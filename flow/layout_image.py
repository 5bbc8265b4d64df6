# Placed layout picture

import pya

# read the placed DEF over the kit's and the level's own LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_routing = False
config.produce_special_routing = False
view = pya.LayoutView()
view.load_layout(def_file, options, True)

# draw the cells as outlines only, so that density and macros show
view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-color", "#7070b0")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for layer in view.each_layer():
    layer.visible = False

# write it about 800 pixels wide
box = view.active_cellview().cell.dbbox()
width = 800
height = int(width * box.height() / box.width())
view.zoom_fit()
view.save_image(png_file, width, height)
print("Wrote " + png_file)
