# layout picture, run by klayout -zz

import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    os.path.join(platform, "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "fakeram_256x128.lef"),
]

# load the DEF with its cells as outlines
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(os.environ["DGR_DEF"], options, True)
view.max_hier()
view.zoom_fit()

# hide the layers named in DGR_IMAGE_HIDE
hidden = os.environ.get("DGR_IMAGE_HIDE", "").split()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_name in hidden or properties.name in hidden or \
            properties.source.split(" ")[0] in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
width = int(os.environ.get("DGR_IMAGE_WIDTH", "800"))
view.save_image(os.environ["DGR_IMAGE"], width, width * 13 // 16)
print("image: " + os.environ["DGR_IMAGE"])
