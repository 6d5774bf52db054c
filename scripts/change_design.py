import argparse
import json
import os

parser = argparse.ArgumentParser(description="design.json of a patched copy of the RTL and the testbench")
parser.add_argument("design", help="the project's design.json")
parser.add_argument("copy", help="folder of the copy, from the project's root")
arguments = parser.parse_args()

with open(arguments.design) as source:
    design = json.load(source)

copied = ("rtl/", "tb/", "model/")


def relocate(path):
    if not path.startswith(copied):
        return path
    moved = os.path.join(arguments.copy, path)
    if not os.path.exists(moved):
        raise SystemExit(f"{moved} is missing from the copy")
    return moved


design["files"] = [relocate(path) for path in design["files"]]
design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
design["model"] = relocate(design["model"])

# the copy's cases, written by its own model
cases = os.path.join(arguments.copy, "tests/cases")
if design["bench"]["data"] != ["tests/cases"]:
    raise SystemExit(f"unexpected bench data {design['bench']['data']}")
design["bench"]["data"] = [cases]
defines = design["bench"].get("defines") or []
design["bench"]["defines"] = defines + [f'CASE_DIR="{cases}"']

print(json.dumps(design, indent=2))
