"""Picture of a timing path over the cells and memories of a partition.

Usage: path_picture.py DUMP PNG TITLE (DUMP from scripts/path_picture.tcl)
"""
import sys

import klayout.db as db
import klayout.lay as lay

dump, png = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("PATH")
cells = layout.layer(1, 0)
macros = layout.layer(2, 0)
route = layout.layer(3, 0)
stops = layout.layer(4, 0)
outline = layout.layer(5, 0)

points = []
for line in open(dump):
    kind, *fields = line.split()
    if kind == "die":
        top.shapes(outline).insert(db.DBox(*map(float, fields)))
    elif kind == "macro":
        top.shapes(macros).insert(db.DBox(*map(float, fields)))
    elif kind == "cell":
        top.shapes(cells).insert(db.DBox(*map(float, fields)))
    elif kind == "path":
        points.append(db.DPoint(float(fields[0]), float(fields[1])))

if not points:
    sys.exit("no path in " + dump)
top.shapes(route).insert(db.DPath(points, 0.6))
for point in points:
    top.shapes(stops).insert(db.DBox(point.x - 1.2, point.y - 1.2, point.x + 1.2, point.y + 1.2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for layer, colour, fill in ((cells, 0xc8c8c8, True), (macros, 0x4060a0, True), (outline, 0x000000, False),
                            (route, 0xe02020, True), (stops, 0xe02020, True)):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 700, 800)
