"""Copy a layout view under another master name: the module of a netlist
(.v), the design of a SPEF (.spef) or the top structure of a GDS (.gds).
A netlist's other modules (the synchronizers) take the new name as a
prefix, so that a level above can read both masters' netlists. Fails unless
exactly one module, design line or top structure carries the old name, and
no cell already carries the new one."""
import re
import sys


def rename_text(source, target, old, new, pattern, label):
    with open(source) as handle:
        text = handle.read()
    matches = re.findall(pattern(old), text, flags=re.MULTILINE)
    if len(matches) != 1:
        sys.exit(f"{source}: {len(matches)} {label} named {old}, one expected")
    if re.findall(pattern(new), text, flags=re.MULTILINE):
        sys.exit(f"{source}: a {label} is named {new} already")
    text = re.sub(pattern(old), lambda match: match.group(0).replace(old, new), text, flags=re.MULTILINE)
    with open(target, "w") as handle:
        handle.write(text)


def rename_netlist(source, target, old, new):
    with open(source) as handle:
        lines = handle.read().split("\n")
    modules = [re.match(r"module\s+(\S+)", line).group(1) for line in lines if line.startswith("module ")]
    if modules.count(old) != 1:
        sys.exit(f"{source}: {modules.count(old)} modules named {old}, one expected")
    names = {}
    for module in modules:
        if module == old:
            names[module] = new
        elif module.startswith("\\"):
            names[module] = f"\\{new}_{module[1:]}"
        else:
            names[module] = f"{new}_{module}"
    clashes = set(names.values()) & set(modules)
    if clashes:
        sys.exit(f"{source}: modules named {sorted(clashes)} already")

    # a module's name stands first on its definition and on each instance
    renamed = 0
    for number, line in enumerate(lines):
        match = re.match(r"^(\s*)(module\s+)?(\S+)(?=\s)", line)
        if match and match.group(3) in names:
            lines[number] = match.group(1) + (match.group(2) or "") + names[match.group(3)] + line[match.end():]
            renamed += 1
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return renamed


def rename_gds(source, target, old, new):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1 or tops[0].name != old:
        sys.exit(f"{source}: top structures {[cell.name for cell in tops]}, {old} alone expected")
    if layout.has_cell(new):
        sys.exit(f"{source}: a structure is named {new} already")
    tops[0].name = new
    layout.write(target)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: rename_master.py SOURCE TARGET OLD_NAME NEW_NAME")
    source, target, old, new = sys.argv[1:]
    if source.endswith(".v"):
        rename_netlist(source, target, old, new)
    elif source.endswith(".spef"):
        rename_text(source, target, old, new, lambda name: rf'^\*DESIGN "?{re.escape(name)}"?\s*$', "design lines")
    elif source.endswith(".gds"):
        rename_gds(source, target, old, new)
    else:
        sys.exit(f"{source}: no netlist, SPEF or GDS")
    print(f"{target}: {old} renamed {new}")


if __name__ == "__main__":
    main()
