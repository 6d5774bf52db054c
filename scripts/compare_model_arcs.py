import argparse
import bisect
import re
import sys
from pathlib import Path

FUNC_ARCS = [
    "output:core_clk:cmp_valid",
    "output:core_clk:rdo_data[0]",
    "output:cfg_clk:csr_ack",
    "check:core_clk:iss_valid",
    "check:core_clk:iss_data[0]",
    "check:core_clk:fill_valid",
    "check:core_clk:fill_data[0]",
    "check:cfg_clk:csr_req",
    "check:cfg_clk:csr_wdata[0]",
]
SHIFT_ARCS = FUNC_ARCS + [
    "check:core_clk:scan_en",
    "check:cfg_clk:scan_en",
]

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def fail(text):
    print(f"compare_model_arcs: {text}", file=sys.stderr)
    sys.exit(1)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = []
            position += 2
            while tokens[position] != ";":
                value.append(unquote(tokens[position]))
                position += 1
            stack[-1].attributes[name] = " ".join(value)
            position += 1
        elif following == "(":
            args = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[name] = args
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            fail(f"{path}: cannot read the Liberty near '{name} {following}'")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Model:
    def __init__(self, path):
        self.path = path
        root = parse_liberty(path)
        libraries = root.find("library")
        if len(libraries) != 1:
            fail(f"{path}: expected one library group")
        self.library = libraries[0]
        self.templates = {group.args[0]: group for group in self.library.find("lu_table_template")}
        cells = self.library.find("cell")
        if len(cells) != 1:
            fail(f"{path}: expected one cell")
        self.pins = {}
        self.collect_pins(cells[0])

    def collect_pins(self, group):
        for child in group.groups:
            if child.kind == "pin":
                self.pins[child.args[0]] = child
            elif child.kind == "bus":
                self.collect_pins(child)

    def timing_groups(self, pin, clock, types):
        if pin not in self.pins:
            return []
        return [group for group in self.pins[pin].find("timing")
                if group.attributes.get("related_pin") == clock
                and group.attributes.get("timing_type") in types]

    def lookup(self, table, point):
        name = table.args[0] if table.args else "scalar"
        values = [numbers(row) for row in table.attributes["values"]]
        if name == "scalar":
            return values[0][0]
        if name not in self.templates:
            fail(f"{self.path}: no template {name}")
        template = self.templates[name]
        axes = []
        for index in ("index_1", "index_2"):
            variable = template.attributes.get(index.replace("index", "variable"))
            if variable is None:
                break
            if variable not in point:
                fail(f"{self.path}: template {name} is indexed by {variable}, which this comparison does not set")
            indices = table.attributes.get(index) or template.attributes[index]
            axes.append((numbers(indices[0]), point[variable]))
        where = f"{self.path.name} {name}"
        if len(axes) == 1:
            return interpolate(axes[0], ([0.0], 0.0), [[value] for value in values[0]], where)
        return interpolate(axes[0], axes[1], values, where)


def bracket(axis, value, where):
    if len(axis) == 1:
        return 0, 0, 0.0
    if value < axis[0] - 1e-9 or value > axis[-1] + 1e-9:
        fail(f"{where}: {value:g} lies outside the table's index, {axis[0]:g} to {axis[-1]:g}")
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


# linear in each index between the neighbouring points, as the timer reads a table
def interpolate(rows, columns, values, where):
    row_low, row_high, row_share = bracket(*rows, where)
    column_low, column_high, column_share = bracket(*columns, where)
    low = values[row_low][column_low] * (1 - column_share) + values[row_low][column_high] * column_share
    high = values[row_high][column_low] * (1 - column_share) + values[row_high][column_high] * column_share
    return low * (1 - row_share) + high * row_share


# rows of one arc: the table's name, then its rise and fall value
def arc_rows(model, arc, point):
    kind, clock, pin = arc.split(":", 2)
    rows = []
    if kind in ("output", "late"):
        groups = model.timing_groups(pin, clock, {"rising_edge", "falling_edge"})
        late = [group for group in groups if "sdf_cond" not in group.attributes]
        early = [group for group in groups if "sdf_cond" in group.attributes]
        wanted = [("late", late), ("early", early)] if kind == "output" else [("late", late)]
        tables = ("cell_rise", "cell_fall")
    elif kind == "check":
        wanted = [("setup", model.timing_groups(pin, clock, {"setup_rising", "setup_falling"})),
                  ("hold", model.timing_groups(pin, clock, {"hold_rising", "hold_falling"}))]
        tables = ("rise_constraint", "fall_constraint")
    else:
        fail(f"unknown arc kind '{kind}' in {arc}: use output, late or check")
    for label, groups in wanted:
        if len(groups) != 1:
            found = "no" if not groups else f"{len(groups)}"
            fail(f"{model.path}: {found} {label} arc from {clock} to {pin}")
        edges = []
        for table_name in tables:
            table = groups[0].find(table_name)
            if len(table) != 1:
                fail(f"{model.path}: {label} arc from {clock} to {pin} has no {table_name}")
            edges.append(model.lookup(table[0], point))
        rows.append((label, *edges))
    return rows


def model_pairs(left, right):
    if left.is_dir() != right.is_dir():
        fail("give two Liberty files or two folders")
    if not left.is_dir():
        return [(left.stem, left, right)]
    pairs = []
    for path in sorted(left.glob("*.lib")):
        other = right / path.name
        if not other.exists():
            fail(f"{other} is missing")
        pairs.append((path.stem, path, other))
    if not pairs:
        fail(f"no Liberty file in {left}")
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Compare arcs of two timing models at one table point.")
    parser.add_argument("left", type=Path)
    parser.add_argument("right", type=Path)
    parser.add_argument("--labels", nargs=2, default=None, metavar=("LEFT", "RIGHT"))
    parser.add_argument("--slew", type=float, default=0.0, help="clock pin transition, ps")
    parser.add_argument("--data-slew", type=float, default=None, help="data pin transition, ps (default --slew)")
    parser.add_argument("--load", type=float, default=10.0, help="output load, fF")
    parser.add_argument("--arc", action="append", default=None,
                        help="KIND:CLOCK:PIN in place of the default arcs, with KIND output (late and early "
                        "clock to output), late (late only) or check (setup and hold)")
    options = parser.parse_args()

    for path in (options.left, options.right):
        if not path.exists():
            fail(f"{path} does not exist")
    labels = options.labels or [options.left.resolve().name, options.right.resolve().name]
    if labels[0] == labels[1]:
        labels = [options.left.resolve().parent.name, options.right.resolve().parent.name]
    data_slew = options.slew if options.data_slew is None else options.data_slew
    point = {
        "input_net_transition": options.slew,
        "related_pin_transition": options.slew,
        "constrained_pin_transition": data_slew,
        "total_output_net_capacitance": options.load,
    }

    for arc in options.arc or []:
        if arc.count(":") != 2:
            fail(f"arc '{arc}' is not KIND:CLOCK:PIN")

    # every arc is read before anything is printed, so a missing one leaves no table
    lines = []
    width = max(10, *(len(label) for label in labels))
    for name, left_path, right_path in model_pairs(options.left, options.right):
        left = Model(left_path)
        right = Model(right_path)
        for arc in options.arc or (SHIFT_ARCS if "shift" in name else FUNC_ARCS):
            _, clock, pin = arc.split(":")
            for (label, left_rise, left_fall), (_, right_rise, right_fall) in zip(
                    arc_rows(left, arc, point), arc_rows(right, arc, point)):
                lines.append(f"{name:<20} {clock:<9} {pin:<14} {label:<6}"
                             f" {left_rise:>{width}.2f} {right_rise:>{width}.2f} {left_rise - right_rise:>7.2f}"
                             f"  {left_fall:>{width}.2f} {right_fall:>{width}.2f} {left_fall - right_fall:>7.2f}")

    print(f"transition {options.slew:g} ps at clock pins and {data_slew:g} ps at data pins, "
          f"output load {options.load:g} fF, values in ps, delta = {labels[0]} - {labels[1]}")
    edges = f"{'rise':>{width}} {'':>{width}} {'':>7}  {'fall':>{width}} {'':>{width}} {'':>7}"
    sides = f"{labels[0]:>{width}} {labels[1]:>{width}} {'delta':>7}"
    print(f"{'model':<20} {'clock':<9} {'pin':<14} {'table':<6} {edges}")
    print(f"{'':<52} {sides}  {sides}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
