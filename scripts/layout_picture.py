# Layout picture for the README and the run records, from a DEF and its LEFs
# klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd png=X.png -rd lefs="a.lef b.lef" -rd width=600
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# cell outlines, metal pins and straps, no fill patterns
for layer in view.each_layer():
    layer.dither_pattern = 1
    layer.visible = True

box = view.box()
height = int(int(width) * box.height() / box.width())
view.save_image(png, int(width), height)
