# Layout picture for the README and the run records: cell and macro outlines from a DEF, placement blockages in red
# klayout -zz -r scripts/layout_picture.py -rd def_=X.def -rd png=X.png -rd lefs="tech.lef cells.lef ..." -rd width=500
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

view = lay.LayoutView()
view.load_layout(def_, options, True)
view.max_hier()

# outlines in green, blockages in red, every other layer hidden
layout = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    info = layout.get_info(props.layer_index()) if props.layer_index() >= 0 else None
    name = info.name if info is not None else ""
    props.visible = name in ("OUTLINE", "PLACEMENT_BLK")
    if name == "PLACEMENT_BLK":
        props.fill_color = 0xff4040
        props.frame_color = 0xff4040
        props.dither_pattern = 2
    if name == "OUTLINE":
        props.fill_color = 0x40ff40
        props.frame_color = 0x40ff40
        props.dither_pattern = 1
    view.set_layer_properties(layers, props)
    layers.next()

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = view.box()
view.save_image(png, int(width), int(int(width) * box.height() / box.width()))
