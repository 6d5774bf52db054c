import argparse
import sys

parser = argparse.ArgumentParser(description="total capacitance of each net in two SPEF files of one block")
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--skip", help="file of nets to leave out, one a line")
parser.add_argument("--top", type=int, default=20, help="nets to list")
arguments = parser.parse_args()


UNITS = {"PF": 1000.0, "FF": 1.0}


def capacitances(path):
    names = {}
    totals = {}
    in_map = False
    scale = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    sys.exit(f"{path}:{number}: unreadable capacitance unit")
                scale = float(fields[1]) * UNITS[fields[2].upper()]
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    index, name = line.split(None, 1)
                    names[index] = name.strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"{path}:{number}: unreadable D_NET line")
                if scale is None:
                    sys.exit(f"{path}:{number}: a net before the capacitance unit")
                totals[names.get(fields[1], fields[1])] = float(fields[2]) * scale
    if not totals:
        sys.exit(f"{path}: no nets")
    return totals


base = capacitances(arguments.base)
changed = capacitances(arguments.changed)
skipped = set()
if arguments.skip:
    with open(arguments.skip) as listing:
        skipped = {line.strip() for line in listing if line.strip()}

moved = []
for name, before in base.items():
    if name in skipped or name not in changed:
        continue
    after = changed[name]
    if after != before:
        moved.append(((after - before) / before if before else float("inf"), name, before, after))
moved.sort(key=lambda entry: abs(entry[0]), reverse=True)

print(f"{len(moved)} of {len(base)} nets outside the list changed their total capacitance")
for share, name, before, after in moved[:arguments.top]:
    print(f"  {name:40s} {before:8.3f} to {after:8.3f} fF ({share:+.1%})")
