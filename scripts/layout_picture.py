# Cell outlines, blockages and first metal of a placed DEF, as a PNG
import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
technology = os.path.join(platform, "asap7_tech_1x_201209.lef")
lefs = [technology]
lefs += [os.path.join(platform, name) for name in sorted(os.listdir(platform))
         if name.endswith(".lef") and name != os.path.basename(technology)]
lefs += os.environ["PICTURE_LEFS"].split()

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_routing = False

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()

shown = ("OUTLINE", "PLACEMENT_BLK", "M1 ")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.startswith(shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
box = view.cellview(0).cell.dbbox()
width = 1200
height = max(200, int(width * box.height() / box.width()))
view.save_image(os.environ["PICTURE_PNG"], width, height)
