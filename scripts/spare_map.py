import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Map of the spare islands of a placed layout: a table and a picture.")
parser.add_argument("def_file")
parser.add_argument("prefix", help="name prefix of the spare cells")
parser.add_argument("table", help="reStructuredText table to write")
parser.add_argument("picture", help="PNG to write")
parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs, for the cells' sizes")
parser.add_argument("--taken", help="spares that a metal-only change takes, one instance name a line")
parser.add_argument("--title", default="Albite-EU spare island map", help="title of the table")
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"spare map: {text}")


sizes = {}
for path in arguments.lef:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))

units = None
die = None
components = []
with open(arguments.def_file) as definition:
    in_components = False
    for line in definition:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, status, x, y, orient = match.groups()
                components.append((name, master, status, int(x) / units, int(y) / units))
if units is None or die is None or not components:
    fail(f"{arguments.def_file}: no units, die or placed components")

island_pattern = re.compile(re.escape(arguments.prefix) + r"(x\d+y\d+)_(\w+?)(?:_\d+)?$")
islands = defaultdict(list)
macros = []
for name, master, status, x, y in components:
    if master not in sizes:
        fail(f"no LEF gives the size of {master}")
    width, height = sizes[master]
    if name.startswith(arguments.prefix):
        match = island_pattern.match(name)
        if not match:
            fail(f"{name} belongs to no island")
        if status != "FIXED":
            fail(f"{name} is {status}, not fixed")
        islands[match.group(1)].append((name, master, x, y, width, height))
    elif width > 10 and height > 10:
        macros.append((name, x, y, width, height))
if not islands:
    fail(f"no cell named {arguments.prefix}* in {arguments.def_file}")

# spares of a metal-only change, by island
taken = {}
taken_count = 0
if arguments.taken:
    spare_kinds = {name: (match.group(1), match.group(2))
                   for name, *_ in components if (match := island_pattern.match(name))}
    listed = set()
    with open(arguments.taken) as listing:
        for number, line in enumerate(listing, 1):
            name = line.split("#", 1)[0].strip()
            if not name:
                continue
            if len(name.split()) != 1:
                fail(f"{arguments.taken}:{number}: one instance name a line expected, got '{line.strip()}'")
            if name in listed:
                fail(f"{arguments.taken}:{number}: {name} is listed twice")
            if name not in spare_kinds or spare_kinds[name][1] == "tie":
                fail(f"{arguments.taken}:{number}: {name} is no spare of {arguments.def_file}")
            listed.add(name)
            island, kind = spare_kinds[name]
            taken.setdefault(island, []).append((name, kind))
            taken_count += 1


def bank(name):
    match = re.search(r"\[(\d+)", name)
    if not match:
        fail(f"macro {name} has no bank index")
    return match.group(1)


def where(x, y):
    rows = {"south": [m for m in macros if m[2] < (die[1] + die[3]) / 2],
            "north": [m for m in macros if m[2] >= (die[1] + die[3]) / 2]}
    for side, row in rows.items():
        bottom = min(m[2] for m in row)
        top = max(m[2] + m[4] for m in row)
        if bottom <= y <= top:
            row = sorted(row, key=lambda m: m[1])
            for west, east in zip(row[0::2], row[1::2]):
                if west[1] + west[3] <= x <= east[1]:
                    return f"{side} channel between banks {bank(west[0])} and {bank(east[0])}"
            return f"{side} gap between the pairs"
    return "logic band"


def island_key(name):
    column, row = map(int, re.findall(r"\d+", name))
    return (row, column)


kinds = Counter()
rows = []
for island in sorted(islands, key=island_key):
    cells = islands[island]
    left = min(cell[2] for cell in cells)
    bottom = min(cell[3] for cell in cells)
    right = max(cell[2] + cell[4] for cell in cells)
    top = max(cell[3] + cell[5] for cell in cells)
    for name, master, *_ in cells:
        kinds[(island_pattern.match(name).group(2), master)] += 1
    rows.append((island, left, bottom, right, top, len(cells), where((left + right) / 2, (bottom + top) / 2)))

with open(arguments.table, "w") as table:
    if arguments.taken:
        table.write(f".. generated by 'make spare-map' from {arguments.def_file} and {arguments.taken}; "
                    "do not edit\n\n")
        title = f"{arguments.title}, {os.path.splitext(os.path.basename(arguments.taken))[0]}"
    else:
        table.write(f".. generated by 'make spare-map' from {arguments.def_file}; do not edit\n\n")
        title = arguments.title
    table.write(f"{title}\n{'=' * len(title)}\n\n")
    table.write(f"The final layout holds {sum(kinds.values()) - len(rows)} spare cells and {len(rows)} tie cells in "
                f"{len(rows)} islands. Each island is drawn below as a square larger than it is, beside its name.\n\n")
    if arguments.taken:
        spare_total = sum(kinds.values()) - len(rows)
        table.write(f"The metal-only change takes the {taken_count} spares listed in ``{arguments.taken}`` "
                    f"from {len(taken)} {'island' if len(taken) == 1 else 'islands'}, "
                    f"and {spare_total - taken_count} spares are left free.\n\n")
    table.write(f".. figure:: {os.path.basename(arguments.picture)}\n   :width: 640\n   :alt: spare islands and SRAMs\n\n")
    table.write("   Die, SRAM banks and spare islands of the final layout.\n\n")
    if arguments.taken:
        table.write("   An island from which the change takes spares is drawn in orange, with the number taken below "
                    "its name. Every spare of a red island is free.\n\n")
    table.write(".. list-table::\n   :header-rows: 1\n   :widths: 16 26 12 46\n\n")
    table.write("   * - Island\n     - Lower left, upper right (um)\n     - Cells\n     - Place\n")
    for island, left, bottom, right, top, count, place in rows:
        table.write(f"   * - ``{arguments.prefix}{island}``\n     - {left:.2f}, {bottom:.2f}; {right:.2f}, {top:.2f}\n"
                    f"     - {count}\n     - {place}\n")
    table.write("\n.. list-table::\n   :header-rows: 1\n   :widths: 16 34 14 18 18\n\n")
    table.write("   * - Kind\n     - Cell\n     - Count\n     - Area each (um2)\n     - Area (um2)\n")
    total_count = 0
    total_area = 0.0
    for (kind, master), count in sorted(kinds.items()):
        width, height = sizes[master]
        total_count += count
        total_area += count * width * height
        table.write(f"   * - {kind}\n     - ``{master}``\n     - {count}\n     - {width * height:.4f}\n"
                    f"     - {count * width * height:.2f}\n")
    table.write(f"   * - all\n     -\n     - {total_count}\n     -\n     - {total_area:.2f}\n")

    if arguments.taken:
        table.write("\n.. list-table:: Spares taken by the change\n   :header-rows: 1\n   :widths: 30 12 20 38\n\n")
        table.write("   * - Taken spare\n     - Kind\n     - Island\n     - Place\n")
        places = {row[0]: row[6] for row in rows}
        for island in sorted(taken, key=island_key):
            for name, kind in sorted(taken[island]):
                table.write(f"   * - ``{name}``\n     - {kind}\n     - ``{arguments.prefix}{island}``\n"
                            f"     - {places[island]}\n")

        spare_kinds_sorted = sorted({kind for kind, master in kinds if kind != "tie"})
        table.write(f"\n.. list-table:: Free spares by island and kind\n   :header-rows: 1\n"
                    f"   :widths: 20 {' '.join(['8'] * len(spare_kinds_sorted))} 8\n\n")
        table.write("   * - Island\n" + "".join(f"     - {kind}\n" for kind in spare_kinds_sorted) + "     - all\n")
        free_totals = Counter()
        for island in sorted(islands, key=island_key):
            free = Counter(island_pattern.match(cell[0]).group(2) for cell in islands[island])
            free.subtract(kind for name, kind in taken.get(island, []))
            free_totals.update({kind: free[kind] for kind in spare_kinds_sorted})
            table.write(f"   * - ``{arguments.prefix}{island}``\n"
                        + "".join(f"     - {free[kind]}\n" for kind in spare_kinds_sorted)
                        + f"     - {sum(free[kind] for kind in spare_kinds_sorted)}\n")
        table.write("   * - all\n" + "".join(f"     - {free_totals[kind]}\n" for kind in spare_kinds_sorted)
                    + f"     - {sum(free_totals.values())}\n")

# the picture: die, macros and each island, drawn larger than it is and named
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spare_map")
outline = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
island_layer = layout.layer(3, 0)
text_layer = layout.layer(4, 0)
top.shapes(outline).insert(db.DBox(*die))
for name, x, y, width, height in macros:
    top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
    text = db.DText(f"bank {bank(name)}", db.DTrans(x + 2.0, y + height / 2))
    text.size = 2.5
    top.shapes(text_layer).insert(text)
taken_layer = layout.layer(5, 0)
for island, left, bottom, right, top_edge, count, place in rows:
    centre_x = (left + right) / 2
    centre_y = (bottom + top_edge) / 2
    square = db.DBox(centre_x - 2.5, centre_y - 2.5, centre_x + 2.5, centre_y + 2.5)
    top.shapes(taken_layer if island in taken else island_layer).insert(square)
    text = db.DText(island, db.DTrans(centre_x + 3.0, centre_y))
    text.size = 2.5
    top.shapes(text_layer).insert(text)
    if island in taken:
        text = db.DText(f"{len(taken[island])} taken", db.DTrans(centre_x + 3.0, centre_y - 3.0))
        text.size = 2.5
        top.shapes(text_layer).insert(text)

# a key under the die, for a map with a change's spares
height = die[3] - die[1]
if arguments.taken:
    key_y = die[1] - 7.0
    for x, layer, label in ((die[0] + 2.0, island_layer, "every spare free"),
                            (die[0] + 62.0, taken_layer, "spares taken by the change")):
        top.shapes(layer).insert(db.DBox(x, key_y - 2.5, x + 5.0, key_y + 2.5))
        text = db.DText(label, db.DTrans(x + 7.0, key_y - 1.0))
        text.size = 2.5
        top.shapes(text_layer).insert(text)
    height = die[3] - key_y + 4.0

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("default-text-size", "2.5")
view.show_layout(layout, False)
view.max_hier()
styles = {outline: ("#ffffff", "#000000"), macro_layer: ("#b0c4de", "#4682b4"),
          island_layer: ("#d62728", "#d62728"), text_layer: ("#000000", "#000000")}
if arguments.taken:
    styles[taken_layer] = ("#ff7f0e", "#000000")
view.clear_layers()
for layer, (fill, frame) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0 if layer != outline else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(arguments.picture, 900, int(900 * height / (die[2] - die[0])))
taken_text = f", {taken_count} taken" if arguments.taken else ""
print(f"spare map: {sum(kinds.values())} cells in {len(rows)} islands{taken_text}, {arguments.table}, {arguments.picture}")
