import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="picture of the metal that a metal-only change redraws")
parser.add_argument("base", help="GDS of the base layout")
parser.add_argument("changed", help="GDS of the changed layout")
parser.add_argument("picture", help="PNG to write")
parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                    help="window in um")
arguments = parser.parse_args()

# routing layers that a change may redraw, as the kit numbers them
layers = [("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60)]
colours = ["#9ecae1", "#a1d99b", "#fdd0a2", "#bcbddc", "#d9d9d9"]


def window_region(layout, number, box):
    index = layout.find_layer(number, 0)
    if index is None:
        sys.exit(f"no layer {number}/0")
    region = db.Region(db.RecursiveShapeIterator(layout, layout.top_cell(), index, box))
    return region & db.Region(box)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"{path}: {error}")
    if layout.top_cell() is None:
        sys.exit(f"{path}: no single top cell")
    return layout


base = read(arguments.base)
changed = read(arguments.changed)
if base.dbu != changed.dbu:
    sys.exit("the two layouts have different database units")
box = db.DBox(*arguments.window).to_itype(changed.dbu)

picture = db.Layout()
picture.dbu = changed.dbu
top = picture.create_cell("change")
frame = picture.layer(1, 0)
top.shapes(frame).insert(box)
drawn = []
differs = picture.layer(100, 0)
changed_shapes = 0
for offset, (name, number) in enumerate(layers):
    after = window_region(changed, number, box)
    before = window_region(base, number, box)
    target = picture.layer(10 + offset, 0)
    top.shapes(target).insert(after)
    drawn.append(target)
    new = after - before
    top.shapes(differs).insert(new)
    changed_shapes += new.count()
    print(f"{name}: {after.count()} shapes in the window, {new.count()} new or changed, {(before - after).count()} removed")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
styles = [(frame, "#ffffff", "#000000", 1)]
styles += [(layer, colour, colour, 0) for layer, colour in zip(drawn, colours)]
styles.append((differs, "#d62728", "#a50f15", 0))
for layer, fill, edge, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(edge[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(*arguments.window))
width = 900
view.save_image(arguments.picture, width, int(width * (arguments.window[3] - arguments.window[1])
                                              / (arguments.window[2] - arguments.window[0])))
print(f"{changed_shapes} new or changed shapes on M2 to M6, {arguments.picture}")
