import argparse
import math
import os
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as krdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_drc_windows import Grid, read_window, window_files, window_tile  # noqa: E402

# markers within this distance of a clipped window's edge may come from the
# cut itself, so each window is clipped this much wider than its own box
HALO_UM = 1.0

# Latch-up looks for a tap within 30 um, which a clipped window cuts away.
# Sign-off's placement check judges the taps on the whole die instead.
CONTEXT_RULES = {"ACTIVE.LUP.1"}


def fail(text):
    print(f"CHECK drc_windows FAIL {text}")
    sys.exit(1)


def drawn_windows(folders, grid):
    drawn = set()
    for folder in folders:
        files = window_files(folder / "drc")
        if not files:
            fail(f"{folder}: no windows")
        for path in files:
            die, boxes = read_window(path)
            if die != grid.die:
                fail(f"{path}: die {die} differs from the layout's {grid.die}")
            drawn.add(window_tile(path, grid, boxes))
    return drawn


def stock_rules(folders):
    rules = set()
    for folder in folders:
        listing = folder / "drc" / "violations.txt"
        if not listing.exists():
            fail(f"no {listing}")
        for line in listing.read_text().splitlines():
            if line.strip():
                rules.add(line.split()[0])
    return rules


def marker_box(item):
    box = None
    for value in item.each_value():
        for kind in ("box", "polygon", "edge_pair", "edge", "path"):
            getter = getattr(value, f"is_{kind}", None)
            if getter and getter():
                shape = getattr(value, kind)()
                shape_box = shape.bbox()
                box = shape_box if box is None else box + shape_box
                break
    return box


def rule_name(category):
    # A rule with a blank name is named by its description. The deck names
    # some rules by the rule twice and the description after a colon, such as
    # "LIG.LISD.S.7LIG.LISD.S.7 : Min. corner-to-corner spacing ...".
    text = category.name().strip() or category.description
    text = text.split(":")[0].strip()
    half = len(text) // 2
    if len(text) % 2 == 0 and text[:half] == text[half:]:
        text = text[:half]
    return text


def run_window(task):
    gds, deck, scratch, tile, window = task
    column, row = tile
    name = f"c{column:02d}r{row:02d}"
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cells()
    if len(top) != 1:
        return name, None, f"{len(top)} top cells in {gds}"
    left, bottom, right, top_edge = window
    clip_box = kdb.DBox(left - HALO_UM, bottom - HALO_UM, right + HALO_UM, top_edge + HALO_UM)
    clipped = layout.clip(top[0].cell_index(), clip_box)
    # flat, so that every marker comes in the top cell's coordinates
    layout.flatten(clipped, -1, True)
    options = kdb.SaveLayoutOptions()
    options.select_cell(clipped)
    window_gds = os.path.join(scratch, f"{name}.gds")
    layout.write(window_gds, options)
    report = os.path.join(scratch, f"{name}.lyrdb")
    log = os.path.join(scratch, f"{name}.log")
    with open(log, "w") as output:
        status = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={window_gds}", "-rd", f"report_file={report}"],
                                stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(report):
        return name, None, f"the deck exited with {status} (log {log})"
    database = krdb.ReportDatabase("")
    database.load(report)
    counts = {}
    for item in database.each_item():
        box = marker_box(item)
        if box is None:
            return name, None, f"a marker of {database.category_by_id(item.category_id()).name()} has no shape"
        centre_x = (box.left + box.right) / 2
        centre_y = (box.bottom + box.top) / 2
        if left <= centre_x < right and bottom <= centre_y < top_edge:
            category = database.category_by_id(item.category_id())
            counts[rule_name(category)] = counts.get(rule_name(category), 0) + 1
    os.remove(window_gds)
    return name, counts, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("deck")
    parser.add_argument("scratch")
    parser.add_argument("folders", nargs="*", type=Path, help="sign-off runs, for their windows and stock rules")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--all", action="store_true")
    parser.add_argument("--stock", type=Path,
                        help="file of the stock rules, one a line, in place of those of the sign-off runs")
    parser.add_argument("--stock-also", type=Path,
                        help="file of stock rules from a whole sign-off run, added to those of the sign-off runs given, "
                        "since a draw of windows shows only the stock rules that its windows break")
    parser.add_argument("--only", nargs="*", default=[],
                        help="windows by name, such as c00r00, checked whether drawn or not; the rest is not required")
    arguments = parser.parse_args()

    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {arguments.gds}")
    grid = Grid(tops[0].dbbox())
    del layout

    if not arguments.folders and not (arguments.only and arguments.stock):
        fail("no sign-off run given, which only a list of windows with a file of stock rules can do without")
    drawn = drawn_windows(arguments.folders, grid)
    if arguments.stock:
        if not arguments.stock.exists():
            fail(f"no {arguments.stock}")
        stock = {line.split()[0] for line in arguments.stock.read_text().splitlines()
                 if line.strip() and not line.startswith("#")}
        if not stock:
            fail(f"{arguments.stock}: no rules")
    else:
        stock = stock_rules(arguments.folders)
        if arguments.stock_also:
            if not arguments.stock_also.exists():
                fail(f"no {arguments.stock_also}")
            also = {line.split()[0] for line in arguments.stock_also.read_text().splitlines()
                    if line.strip() and not line.startswith("#")}
            if not also:
                fail(f"{arguments.stock_also}: no rules")
            stock |= also
    tiles = [(column, row) for row in range(grid.rows) for column in range(grid.columns)]
    chosen = tiles if arguments.all else [tile for tile in tiles if tile not in drawn]
    if arguments.only:
        chosen = [tile for tile in tiles if f"c{tile[0]:02d}r{tile[1]:02d}" in arguments.only]
        if len(chosen) != len(set(arguments.only)):
            fail(f"windows {' '.join(arguments.only)} asked for, {len(chosen)} of them on the die")
    print(f"die: {grid.columns} x {grid.rows} windows of {grid.width:.3f} x {grid.height:.3f} um")
    print(f"drawn by sign-off in {len(arguments.folders)} runs: {len(drawn)} windows; checked here: {len(chosen)}")
    source = arguments.stock if arguments.stock else "sign-off's markers" + (
        f" and {arguments.stock_also}" if arguments.stock_also else "")
    print(f"stock rules, from {source}: {' '.join(sorted(stock))}")

    # the deck takes a relative report path from the layout's folder
    scratch = os.path.abspath(arguments.scratch)
    os.makedirs(scratch, exist_ok=True)
    tasks = [(os.path.abspath(arguments.gds), arguments.deck, scratch, tile, grid.box(tile)) for tile in chosen]
    beyond = {}
    errors = []
    with ProcessPoolExecutor(arguments.jobs) as pool:
        for name, counts, error in pool.map(run_window, tasks):
            if error:
                errors.append(f"{name}: {error}")
                print(f"{name}: {error}")
                continue
            own = {rule: count for rule, count in counts.items() if rule not in stock and rule not in CONTEXT_RULES}
            context = sum(count for rule, count in counts.items() if rule in CONTEXT_RULES)
            print(f"{name}: {sum(counts.values())} markers, {sum(own.values())} beyond stock"
                  + (f" ({', '.join(f'{rule} {count}' for rule, count in sorted(own.items()))})" if own else "")
                  + (f", {context} of latch-up not judged" if context else ""))
            for rule, count in own.items():
                beyond[rule] = beyond.get(rule, 0) + count

    covered = len(drawn | set(chosen))
    print(f"windows checked by sign-off or here: {covered} of {len(tiles)}")
    if errors:
        fail(f"{len(errors)} windows could not be checked")
    if beyond:
        fail(f"markers beyond stock rules: {', '.join(f'{rule} {count}' for rule, count in sorted(beyond.items()))}")
    if arguments.only:
        print(f"only the windows asked for were checked: {' '.join(arguments.only)}")
    elif covered != len(tiles):
        fail(f"{len(tiles) - covered} windows unchecked")
    print("CHECK drc_windows PASS")


if __name__ == "__main__":
    main()
