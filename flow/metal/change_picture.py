# PNG of what a metal-only change drew and took away, from the GDS of both releases, in a window in um
#
# Run as klayout -zz -rd old=A.gds -rd new=B.gds -rd png=OUT.png -rd window=x1,y1,x2,y2 -rd width=W -r this file.
# Shapes only in the new GDS are green and shapes only in the old one red, on Metal1 to Metal4 and their vias, over
# the new release's Metal1 in grey for the cells.

import pya

LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0),
          "Metal4": (50, 0)}

x1, y1, x2, y2 = (float(value) for value in window.split(","))


def region(path, layer):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = pya.Box(pya.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region(), layout.dbu
    shapes = pya.Region(top.begin_shapes_rec_touching(index, box))
    return shapes & pya.Region(box), layout.dbu


picture = pya.Layout()
picture.dbu = 0.001
cell = picture.create_cell("change")
added_count = removed_count = 0
context, _ = region(new, LAYERS["Metal1"])
cell.shapes(picture.layer(1, 0)).insert(context)
for name, layer in LAYERS.items():
    before, _ = region(old, layer)
    after, _ = region(new, layer)
    added = after - before
    removed = before - after
    added_count += added.count()
    removed_count += removed.count()
    cell.shapes(picture.layer(2, 0)).insert(added)
    cell.shapes(picture.layer(3, 0)).insert(removed)
print(f"change picture: {added_count} added and {removed_count} removed polygons in the window")
if added_count == 0:
    raise SystemExit("no added shape in the window")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "change"
for layer, colour in (((1, 0), 0xc8c8c8), ((2, 0), 0x00a000), ((3, 0), 0xd00000)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer[0]}/{layer[1]}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(png, int(width), int(int(width) * (y2 - y1) / (x2 - x1)))
