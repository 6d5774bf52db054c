import json
import math
import re
import sys
from pathlib import Path

import klayout.db as kdb

WINDOW_UM = 10.0


def fail(text):
    print(f"REPORT FAIL {text}")
    sys.exit(1)


def window_files(drc_dir):
    files = []
    for path in drc_dir.glob("window*.gds"):
        match = re.fullmatch(r"window(\d+)\.gds", path.name)
        if match:
            files.append((int(match.group(1)), path))
    return [path for _, path in sorted(files)]


def read_window(path):
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells")
    top = tops[0]
    boxes = []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.bbox()
            boxes.append((box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
    return top.dbbox(), boxes


class Grid:
    # The die is cut into equal tiles, as many as 10 um windows need to
    # cover it, so a tile is slightly under 10 um on each side.
    def __init__(self, die):
        self.die = die
        self.left, self.bottom = die.left, die.bottom
        self.columns = math.ceil(round(die.width() / WINDOW_UM, 6))
        self.rows = math.ceil(round(die.height() / WINDOW_UM, 6))
        self.width = die.width() / self.columns
        self.height = die.height() / self.rows

    def tile(self, x, y):
        column = min(max(int((x - self.left) // self.width), 0), self.columns - 1)
        row = min(max(int((y - self.bottom) // self.height), 0), self.rows - 1)
        return column, row

    def box(self, tile):
        column, row = tile
        left = self.left + column * self.width
        bottom = self.bottom + row * self.height
        return left, bottom, left + self.width, bottom + self.height

    def count(self):
        return self.columns * self.rows


def name(tile):
    return f"c{tile[0]:02d}r{tile[1]:02d}"


def window_tile(path, grid, boxes):
    # A window holds every shape that touches it, whole, so shapes reach far
    # into the tiles around it and their centres can crowd a neighbour. Each
    # shape touches the window, so the window spans at least from the
    # leftmost right edge to the rightmost left edge, and so in y; the tile
    # under the middle of that span is the window.
    if not boxes:
        fail(f"{path}: no shapes")
    x_low = min(box[2] for box in boxes)
    x_high = max(box[0] for box in boxes)
    y_low = min(box[3] for box in boxes)
    y_high = max(box[1] for box in boxes)
    if x_high - x_low > 3 * WINDOW_UM or y_high - y_low > 3 * WINDOW_UM:
        fail(f"{path}: shapes too far apart for one window of {WINDOW_UM:g} um "
             f"(x {x_low:.3f} to {x_high:.3f}, y {y_low:.3f} to {y_high:.3f} um)")
    middle = grid.tile((x_low + x_high) / 2, (y_low + y_high) / 2)

    # where most shape centres lie clearly in one tile, it must be that tile
    votes = {}
    for left, bottom, right, top in boxes:
        tile = grid.tile((left + right) / 2, (bottom + top) / 2)
        votes[tile] = votes.get(tile, 0) + 1
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    best, best_votes = ranked[0]
    runner_up = ranked[1][1] if len(ranked) > 1 else 0
    if best_votes >= 0.5 * len(boxes) and best_votes >= 3 * runner_up and best != middle:
        fail(f"{path}: the span's middle lies on {name(middle)}, and {best_votes} of {len(boxes)} shape centres on {name(best)}")
    return middle


def drc_check(report_file):
    try:
        report = json.loads(report_file.read_text())
        check = report["checks"]["drc"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{report_file}: no drc check ({error})")
    if check.get("status") not in ("pass", "fail"):
        fail(f"{report_file}: drc check did not run ({check.get('status')})")
    return check


def read_folder(folder):
    drc_dir = folder / "drc" if (folder / "drc").is_dir() else folder
    report_file = drc_dir.parent / "report.json"
    violations_file = drc_dir / "violations.txt"
    for path in (report_file, violations_file):
        if not path.exists():
            fail(f"no {path}")
    check = drc_check(report_file)

    windows = window_files(drc_dir)
    if not windows:
        fail(f"no window GDS in {drc_dir}")
    stated = None
    for note in check.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            stated = (int(match.group(1)), int(match.group(2)))
    if stated is None:
        fail(f"{report_file}: no note of the windows that ran")

    # rules that break here and are judged stand as items rule/NAME; the rest are stock
    judged = {item["name"].split("/", 1)[1] for item in check.get("items", []) if item["name"].startswith("rule/")}
    stock_figure = check.get("figures", {}).get("drc_stock_markers", {}).get("value")
    if stock_figure is None:
        fail(f"{report_file}: no drc_stock_markers figure")

    markers = []
    for number, line in enumerate(violations_file.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        try:
            rule = fields[0]
            left, bottom, right, top = (float(value) for value in fields[1:])
        except ValueError:
            fail(f"{violations_file}:{number}: unreadable marker '{line}'")
        markers.append((rule, (left + right) / 2, (bottom + top) / 2))
    stock = [marker for marker in markers if marker[0] not in judged]
    if len(stock) != stock_figure:
        fail(f"{violations_file}: {len(stock)} markers in rules without an item, and sign-off counts {stock_figure} stock markers")

    return {
        "folder": folder,
        "windows": windows,
        "stated": stated,
        "markers": [marker for marker in markers if marker[0] in judged],
        "stock_markers": len(stock),
        "stock_rules": len({marker[0] for marker in stock}),
        "status": check["status"],
    }


def coverage_map(grid, covered):
    lines = []
    for row in reversed(range(grid.rows)):
        cells = "".join("#" if (column, row) in covered else "." for column in range(grid.columns))
        lines.append(f"  r{row:02d} {cells}")
    lines.append("      " + "".join(str(column % 10) for column in range(grid.columns)))
    return lines


def main(folders):
    if not folders:
        fail("no drc folder given")
    grid = None
    union = {}
    for folder in map(Path, folders):
        run = read_folder(folder)
        tiles = []
        for path in run["windows"]:
            die, boxes = read_window(path)
            if grid is None:
                grid = Grid(die)
            elif die != grid.die:
                fail(f"{path}: die {die} differs from the first window's")
            tiles.append(window_tile(path, grid, boxes))
        if len(set(tiles)) != len(tiles):
            fail(f"{folder}: two windows on one tile")
        if run["stated"] != (len(tiles), grid.count()):
            fail(f"{folder}: sign-off ran {run['stated'][0]} of {run['stated'][1]} windows, and {len(tiles)} of {grid.count()} are found")
        for tile in tiles:
            union.setdefault(tile, []).append(str(folder))

        print(f"{folder}: drc {run['status']}, {len(tiles)} of {grid.count()} windows")
        print("  windows: " + " ".join(name(tile) for tile in sorted(tiles, key=lambda tile: (tile[1], tile[0]))))
        print(f"  stock markers, not judged: {run['stock_markers']} in {run['stock_rules']} rules")
        if run["markers"]:
            counts = {}
            for rule, x, y in run["markers"]:
                counts.setdefault(rule, []).append(name(grid.tile(x, y)))
            for rule, places in sorted(counts.items()):
                print(f"  beyond stock: {rule}, {len(places)} markers in {' '.join(sorted(set(places)))}")
        else:
            print("  beyond stock: none")

    covered = set(union)
    unchecked = sorted(set((column, row) for column in range(grid.columns) for row in range(grid.rows)) - covered,
                       key=lambda tile: (tile[1], tile[0]))
    repeated = sum(1 for owners in union.values() if len(owners) > 1)
    print()
    print(f"grid: {grid.columns} x {grid.rows} windows of {grid.width:.3f} x {grid.height:.3f} um")
    print(f"union of {len(folders)} folders: {len(covered)} of {grid.count()} windows "
          f"({100.0 * len(covered) / grid.count():.1f}%), {repeated} checked more than once")
    print("coverage (# checked, . unchecked, north at the top):")
    print("\n".join(coverage_map(grid, covered)))
    if unchecked:
        print(f"unchecked: {len(unchecked)} windows")
        for start in range(0, len(unchecked), 12):
            print("  " + " ".join(name(tile) for tile in unchecked[start:start + 12]))
    else:
        print("unchecked: none")


if __name__ == "__main__":
    main(sys.argv[1:])
