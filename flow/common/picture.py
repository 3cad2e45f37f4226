# klayout -zz -r flow/common/picture.py -rd def=X.def -rd lefs="a.lef b.lef" -rd png=X.png
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1/0)"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(globals()["def"], options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.add_missing_layers()

# cell and macro outlines only, so that placement density shows
shown = visible.split() if "visible" in globals() else ["OUTLINE"]
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = any(name in node.source or name in node.name for name in shown)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width) if "width" in globals() else 1200, int(height) if "height" in globals() else 600)
