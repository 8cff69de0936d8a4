import os
import sys
import klayout.db as db
import klayout.lay as lay

def_file, png = sys.argv[1], sys.argv[3]
tile_lef = os.path.abspath(sys.argv[2])
kit = "/opt/orfs/flow/platforms/asap7"
options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = [kit + "/lef/asap7_tech_1x_201209.lef"] + [
    kit + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")] + [
    kit + "/lef/fakeregfile_64x64.lef", tile_lef]
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
options.lefdef_config = config
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# macros, standard cells and pins as boxes
picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("mlse_top")
colors = [("tile", "#b0c8f0"), ("bank", "#e07070"), ("cells", "#208040"), ("pins", "#d01010"), ("outline", "#000000")]
layers = {name: picture.layer(index, 0, name) for index, (name, _) in enumerate(colors)}
cell.shapes(layers["outline"]).insert(top.bbox())
for inst in top.each_inst():
    master = inst.cell.name
    # tap, fill and decap cells are left out, so that a filled top shows its
    # placed logic
    if master.startswith(("TAPCELL", "VIA", "FILLER", "DECAP")):
        continue
    if master == "mlse_tile":
        group = "tile"
    elif master.startswith("fakeregfile"):
        group = "bank"
    else:
        group = "cells"
    cell.shapes(layers[group]).insert(inst.bbox())
for index in source.layer_indexes():
    name = source.get_info(index).name
    # signal pins only; the supply pins cover the die on M8 and M9
    if name.endswith(".PIN") and not name.startswith(("M8", "M9")):
        for shape in top.shapes(index).each():
            cell.shapes(layers["pins"]).insert(shape.bbox().enlarged(1000))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
for name, color in colors:
    props = lay.LayerPropertiesNode()
    info = [picture.get_info(i) for i in picture.layer_indexes() if picture.get_info(i).name == name][0]
    props.source = "%d/%d@1" % (info.layer, info.datatype)
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 1 if name == "outline" else 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1000, 520)
