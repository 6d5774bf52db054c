import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

parser = argparse.ArgumentParser(description="Differences between a layout and its metal-only change: "
                                             "connections, wires and cells of the DEFs, and shapes of the GDS layers.")
parser.add_argument("base_def")
parser.add_argument("changed_def")
parser.add_argument("base_gds")
parser.add_argument("changed_gds")
parser.add_argument("report", help="text report to write")
parser.add_argument("--layer-map", help="the kit's layer map (name, purpose, stream layer, datatype a line)")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=20.0, help="tile edge of the GDS comparison in um")
arguments = parser.parse_args()


class ParseError(Exception):
    pass


def fail(text):
    sys.exit(f"compare layouts: {text}")


# DEF

WIRING_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PATH_OPTIONS = {"SHAPE", "MASK", "STYLE"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


# a point ( x y [extension] ), in which '*' repeats the coordinate of the last one
def read_point(tokens, index, last):
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise ParseError(f"point of {len(values)} values")
    if last is None and "*" in values[:2]:
        raise ParseError("'*' in the first point of a path")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = values[2] if len(values) == 3 else ""
    return (x, y, extension), end + 1


def point_text(point):
    return f"{point[0]},{point[1]}" + (f",{point[2]}" if point[2] else "")


# the shapes of a wiring statement, up to the next option of the net
def read_wiring(tokens, index, status, special, elements):
    layer = None
    width = ""
    options = ""
    mask = ""
    last = None

    def start(index):
        nonlocal layer, width, options, mask, last
        layer = tokens[index]
        index += 1
        width = ""
        if special:
            width = f" {tokens[index]}"
            index += 1
        options = f" {status}"
        mask = ""
        last = None
        return index

    index = start(index)
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            index = start(index + 1)
        elif token == "+":
            if tokens[index + 1] not in PATH_OPTIONS:
                break
            options += f" {tokens[index + 1]}={tokens[index + 2]}"
            index += 3
        elif token == "TAPER":
            options += " TAPER"
            index += 1
        elif token in ("TAPERRULE", "STYLE"):
            options += f" {token}={tokens[index + 1]}"
            index += 2
        elif token == "MASK":
            mask = f" MASK={tokens[index + 1]}"
            index += 2
        elif token == "(":
            point, index = read_point(tokens, index, last)
            if last is not None:
                ends = sorted([point_text(last), point_text(point)])
                elements.append(f"wire {layer}{width}{options}{mask} {ends[0]} {ends[1]}")
                mask = ""
            last = point
        elif token == "VIRTUAL":
            last, index = read_point(tokens, index + 1, last)
        elif token == "RECT":
            end = tokens.index(")", index)
            offsets = [int(value) for value in tokens[index + 2:end]]
            if len(offsets) != 4 or last is None:
                raise ParseError("RECT without four offsets or a point before it")
            box = (last[0] + offsets[0], last[1] + offsets[1], last[0] + offsets[2], last[1] + offsets[3])
            elements.append(f"rect {layer}{options}{mask} {box[0]},{box[1]},{box[2]},{box[3]}")
            mask = ""
            index = end + 1
        elif token == ";":
            break
        elif token in ORIENTATIONS and elements and elements[-1].startswith("via "):
            elements[-1] += f" {token}"
            index += 1
        else:
            # a via at the last point, after which the path goes on in the via's other layer
            if last is None:
                raise ParseError(f"via {token} without a point")
            elements.append(f"via {token}{options}{mask} {last[0]},{last[1]}")
            mask = ""
            layer = f"{layer}/{token}"
            index += 1
    return index


def read_net(tokens, special):
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise ParseError("a net statement starts with '-' and ends with ';'")
    name = tokens[1]
    pins = set()
    index = 2
    while index < len(tokens) and tokens[index] in ("(", "MUSTJOIN"):
        if tokens[index] == "MUSTJOIN":
            index += 1
        end = tokens.index(")", index)
        if end - index < 3:
            raise ParseError(f"connection of net {name} without instance and pin")
        pins.add(f"{tokens[index + 1]} {tokens[index + 2]}")
        index = end + 1
    elements = []
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise ParseError(f"net {name}: '+' expected, got '{tokens[index]}'")
        key = tokens[index + 1]
        if key in WIRING_KEYS:
            index = read_wiring(tokens, index + 2, key, special, elements)
        elif key == "SHIELD":
            index = read_wiring(tokens, index + 3, f"SHIELD={tokens[index + 2]}", special, elements)
        elif key in ("RECT", "POLYGON"):
            layer = tokens[index + 2]
            index += 3
            if index < len(tokens) and tokens[index] == "+" and tokens[index + 1] == "MASK":
                layer += f" MASK={tokens[index + 2]}"
                index += 3
            points = []
            while tokens[index] == "(":
                point, index = read_point(tokens, index, points[-1] if points else None)
                points.append(point_text(point))
            elements.append(f"{key.lower()} {layer} {' '.join(points)}")
        elif key == "NONDEFAULTRULE":
            elements.append(f"rule {tokens[index + 2]}")
            index += 3
        else:
            # USE, SOURCE, WEIGHT, PROPERTY and the like carry no shapes
            index += 2
            while index < len(tokens) - 1 and tokens[index] != "+":
                index += 1
    return name, frozenset(pins), tuple(sorted(elements))


def read_component(tokens):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise ParseError("a component statement starts with '-' and ends with ';'")
    name, master = tokens[1], tokens[2]
    place = ("UNPLACED", None, None, None)
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER", "FIRM") and tokens[index - 1] == "+":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise ParseError(f"component {name}: place without a point")
            place = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
    return name, (master,) + place


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')


def read_def(path):
    sections = {"COMPONENTS": {}, "SPECIALNETS": {}, "NETS": {}}
    seen = set()
    design = None
    units = None
    ended = False
    section = None
    declared = 0
    statement = []
    with open(path) as definition:
        for number, line in enumerate(definition, 1):
            try:
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "DESIGN" and len(words) >= 2:
                        design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[0] in sections and len(words) >= 2:
                        section = words[0]
                        declared = int(words[1])
                        if section in seen:
                            raise ParseError(f"a second {section} section")
                        seen.add(section)
                    elif words[:2] == ["END", "DESIGN"]:
                        ended = True
                    continue
                words = TOKEN.findall(line) if '"' in line else line.split()
                if words[:2] == ["END", section]:
                    if statement:
                        raise ParseError(f"END {section} inside a statement")
                    if len(sections[section]) != declared:
                        raise ParseError(f"{section} declares {declared} and holds {len(sections[section])}")
                    section = None
                    continue
                statement.extend(words)
                if not statement or statement[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    name, value = read_component(statement)
                else:
                    name, pins, elements = read_net(statement, section == "SPECIALNETS")
                    value = (pins, elements)
                if name in sections[section]:
                    raise ParseError(f"{name} twice in {section}")
                sections[section][name] = value
                statement = []
            except (ParseError, ValueError, IndexError) as error:
                fail(f"{path}:{number}: {error}")
    if section is not None:
        fail(f"{path}: ends inside {section}")
    if design is None or units is None or not ended:
        fail(f"{path}: no DESIGN, UNITS or END DESIGN, so the file is cut short or no DEF")
    missing = [name for name in sections if name not in seen]
    if missing:
        fail(f"{path}: no {' or '.join(missing)} section")
    return design, units, sections


started = time.time()
base_design, base_units, base = read_def(arguments.base_def)
changed_design, changed_units, changed = read_def(arguments.changed_def)
if base_design != changed_design or base_units != changed_units:
    fail(f"design {base_design} at {base_units} units against {changed_design} at {changed_units}")
def_time = time.time() - started

lines = [f"base:    {arguments.base_def}, {arguments.base_gds}",
         f"changed: {arguments.changed_def}, {arguments.changed_gds}", ""]


def listed(names, limit=40):
    names = sorted(names)
    return names[:limit] + ([f"... and {len(names) - limit} more"] if len(names) > limit else [])


# connections
pin_changes = []
added_nets = []
removed_nets = []
for section in ("NETS", "SPECIALNETS"):
    old, new = base[section], changed[section]
    added_nets += [name for name in new if name not in old]
    removed_nets += [name for name in old if name not in new]
    pin_changes += [name for name in old if name in new and old[name][0] != new[name][0]]

lines.append("Connections")
lines.append(f"  {len(pin_changes)} nets with changed pins, {len(added_nets)} nets added, {len(removed_nets)} removed")
for name in sorted(pin_changes):
    old = next(base[section][name][0] for section in ("NETS", "SPECIALNETS") if name in base[section])
    new = next(changed[section][name][0] for section in ("NETS", "SPECIALNETS") if name in changed[section])
    lines.append(f"  changed {name}: " + ", ".join([f"+({pin})" for pin in sorted(new - old)]
                                                   + [f"-({pin})" for pin in sorted(old - new)]))
for name in sorted(added_nets):
    pins = next(changed[section][name][0] for section in ("NETS", "SPECIALNETS") if name in changed[section])
    lines.append(f"  added {name}: " + ", ".join(f"({pin})" for pin in sorted(pins)))
for name in sorted(removed_nets):
    pins = next(base[section][name][0] for section in ("NETS", "SPECIALNETS") if name in base[section])
    lines.append(f"  removed {name}: " + ", ".join(f"({pin})" for pin in sorted(pins)))
lines.append("")

# wires
lines.append("Wires")
lines.append("  Each net's wiring is cut into elements (a wire segment with its layer, width, options and both")
lines.append("  ends in either order, a via with its point, a rectangle, a polygon, a routing rule), and two")
lines.append("  nets are routed alike when they hold the same elements the same number of times.")
wire_changes = []
for section in ("NETS", "SPECIALNETS"):
    old, new = base[section], changed[section]
    for name in sorted(set(old) | set(new)):
        old_elements = Counter(old[name][1]) if name in old else Counter()
        new_elements = Counter(new[name][1]) if name in new else Counter()
        if old_elements == new_elements:
            continue
        gone = old_elements - new_elements
        came = new_elements - old_elements
        layers = sorted({element.split()[1].split("/")[0] for element in gone + came if element.split()[0] == "wire"})
        vias = sorted({element.split()[1] for element in gone + came if element.split()[0] == "via"})
        state = "added net" if name not in old else "removed net" if name not in new else \
            "pins changed" if old[name][0] != new[name][0] else "pins as before"
        wire_changes.append(name)
        kind = "special net" if section == "SPECIALNETS" else "net"
        lines.append(f"  {kind} {name} ({state}): {sum(gone.values())} elements removed, {sum(came.values())} added; "
                     f"wires on {', '.join(layers) or 'no layer'}, vias {', '.join(vias) or 'none'}")
rerouted_alone = [name for name in wire_changes if name not in pin_changes and name not in added_nets
                  and name not in removed_nets]
unrouted = [name for name in pin_changes + added_nets if name not in wire_changes]
lines.append(f"  {len(wire_changes)} nets with changed wires, {len(rerouted_alone)} of them with their pins as before")
if unrouted:
    lines.append(f"  nets whose pins changed and whose wires did not: {', '.join(listed(unrouted))}")
lines.append("")

# cells
old, new = base["COMPONENTS"], changed["COMPONENTS"]
cells = {
    "added": [name for name in new if name not in old],
    "removed": [name for name in old if name not in new],
    "resized": [name for name in old if name in new and old[name][0] != new[name][0]],
    "moved": [name for name in old if name in new and old[name][2:] != new[name][2:]],
    "placement status changed": [name for name in old if name in new and old[name][1] != new[name][1]],
}
lines.append("Cells")
lines.append(f"  {len(old)} cells in the base, {len(new)} in the change")
for kind, names in cells.items():
    lines.append(f"  {len(names)} {kind}" + (f": {', '.join(listed(names))}" if names else ""))
lines.append("")

# GDS layers
started = time.time()
layer_names = {}
if arguments.layer_map:
    with open(arguments.layer_map) as layer_map:
        for number, line in enumerate(layer_map, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                fail(f"{arguments.layer_map}:{number}: name, purpose, layer and datatype expected")
            layer_names[(int(words[2]), int(words[3]))] = f"{words[0]} {words[1]}"
    if not layer_names:
        fail(f"{arguments.layer_map}: no layers")

layouts = []
for path in (arguments.base_gds, arguments.changed_gds):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells, one expected")
    layouts.append(layout)
base_layout, changed_layout = layouts
if base_layout.dbu != changed_layout.dbu:
    fail(f"database units {base_layout.dbu} and {changed_layout.dbu} um")
if base_layout.top_cell().name != changed_layout.top_cell().name:
    fail(f"top cells {base_layout.top_cell().name} and {changed_layout.top_cell().name}")

# both top cells, flattened tile by tile on several threads
specs = sorted({(info.layer, info.datatype) for layout in layouts
                for info in (layout.get_info(index) for index in layout.layer_indexes())})
processor = db.TilingProcessor()
processor.dbu = base_layout.dbu
processor.tile_size(arguments.tile, arguments.tile)
processor.threads = arguments.threads
differences = {}
script = []
for number, (layer, datatype) in enumerate(specs):
    for name, layout in (("base", base_layout), ("changed", changed_layout)):
        processor.input(f"{name}{number}", layout, layout.top_cell().cell_index(), layout.layer(layer, datatype))
    differences[(layer, datatype)] = db.Region()
    processor.output(f"difference{number}", differences[(layer, datatype)])
    script.append(f"_output(difference{number}, base{number} ^ changed{number})")
processor.queue("; ".join(script))
processor.execute("layer XOR")

# Labels are no polygons, so the XOR leaves them out. Each cell's own labels
# are compared by cell name, since the XOR already holds every cell's
# placement.
def labels(layout, layer, datatype):
    index = layout.layer(layer, datatype)
    found = Counter()
    for cell in layout.each_cell():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            found[(cell.name, shape.text_string, shape.text_trans.disp.x, shape.text_trans.disp.y)] += 1
    return found


lines.append("GDS layers")
lines.append(f"  XOR of the flattened top cells {base_layout.top_cell().name}, layer by layer, "
             f"in tiles of {arguments.tile:g} um")
ordered = []
for spec in specs:
    region = differences[spec]
    region.merge()
    name = layer_names.get(spec, "not in the map")
    old_labels = labels(base_layout, *spec)
    new_labels = labels(changed_layout, *spec)
    label_changes = sum(((old_labels - new_labels) + (new_labels - old_labels)).values())
    if region.is_empty() and label_changes == 0:
        lines.append(f"  {spec[0]:>3}/{spec[1]:<3} {name:<16} same")
        continue
    ordered.append(name.removesuffix(" drawing") if spec in layer_names else f"{spec[0]}/{spec[1]}")
    text = f"  {spec[0]:>3}/{spec[1]:<3} {name:<16} differs"
    if not region.is_empty():
        box = region.bbox().to_dtype(base_layout.dbu)
        area = region.area() * base_layout.dbu ** 2
        text += (f", XOR area {area:.4f} um2 in ({box.left:.3f}, {box.bottom:.3f}) to "
                 f"({box.right:.3f}, {box.top:.3f}) um")
    if label_changes:
        text += f", {label_changes} labels added or removed"
    lines.append(text)
gds_time = time.time() - started
lines.append("")

cell_count = sum(len(names) for names in cells.values())
summary = (f"summary: {len(pin_changes)} nets with changed pins, {len(added_nets)} added, {len(removed_nets)} removed; "
           f"{len(wire_changes)} nets with changed wires; {cell_count} cells added, removed, resized or moved; "
           f"{len(ordered)} of {len(specs)} GDS layers differ" + (f": {', '.join(ordered)}" if ordered else ""))
lines.append(summary)
with open(arguments.report + ".new", "w") as report:
    report.write("\n".join(lines) + "\n")
os.replace(arguments.report + ".new", arguments.report)
print(f"compare layouts: DEFs read in {def_time:.0f} s, GDS layers compared in {gds_time:.0f} s, {arguments.report}")
print(summary)
