import os

import pya

options = pya.LoadLayoutOptions()
# LEF paths would otherwise count from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# a plain drawing: die, macros, standard cells, pins and the TopMetal1 straps
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("placed")
style = {}
for name, colour in (("die", 0x000000), ("cells", 0x3070c0), ("macros", 0xd08030), ("straps", 0x9a9a9a), ("pins", 0xc02020)):
    style[name] = (picture.layer(len(style) + 1, 0, name), colour)

canvas.shapes(style["die"][0]).insert(pya.Box(top.bbox()))
macros = set()
for lef in lefs.split():
    macros.update(line.split()[1] for line in open(lef) if line.startswith("MACRO "))
for inst in top.each_inst():
    if inst.cell.name not in macros:
        continue
    box = inst.bbox()
    kind = "macros" if box.width() * source.dbu > 50 and box.height() * source.dbu > 50 else "cells"
    canvas.shapes(style[kind][0]).insert(box)
for info_index in source.layer_indexes():
    info = source.get_info(info_index)
    if info.name == "TopMetal1":
        for shape in top.shapes(info_index).each():
            canvas.shapes(style["straps"][0]).insert(shape.bbox())
    elif info.name.endswith(".PIN") and not info.name.startswith("TopMetal1"):
        for shape in top.shapes(info_index).each():
            canvas.shapes(style["pins"][0]).insert(shape.bbox().enlarged(int(4 / source.dbu)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for name, (layer, colour) in style.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(style).index(name) + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name in ("die", "straps") else 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = canvas.bbox()
width = 2400
view.save_image(png, width, int(width * box.height() / box.width()) + 40)
print(f"picture {png}")
