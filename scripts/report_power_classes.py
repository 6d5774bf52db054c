import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
DRIVER_PINS = ("Y", "GCLK")

TOLERANCE_MW = 0.001
TOLERANCE_UW = 0.01


def fail(text):
    print(f"REPORT FAIL {text}")
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"no {path}")
    return path


def read_limits(path):
    try:
        limits = tomllib.loads(need(path).read_text())
        declared = limits["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{path}: no power.macro_mw table ({error})")
    if not declared or not all(isinstance(value, (int, float)) for value in declared.values()):
        fail(f"{path}: power.macro_mw holds no number per macro")
    return declared


def read_report(path):
    try:
        report = json.loads(need(path).read_text())
        figures = report["figures"]
        check = report["checks"]["power"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: no power check ({error})")
    if check.get("status") not in ("pass", "fail"):
        fail(f"{path}: the power check did not run ({check.get('status')})")
    names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    run = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    return {name: figures[name] for name in names}, run


def read_instances(path):
    lines = need(path).read_text().split("\n")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if lines[0] != header:
        fail(f"{path}:1: header is not '{header}'")
    if lines[-1] == "":
        lines.pop()
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unreadable line '{line}'")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}:{number}: {fields[0]} total is not the sum of its parts")
        if fields[0] in instances:
            fail(f"{path}:{number}: {fields[0]} listed twice")
        instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_activity(path):
    line_pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = line_pattern.fullmatch(line)
        try:
            if not match:
                raise ValueError
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: unreadable line '{line}'")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_clock_ports(path):
    ports = re.findall(r"^create_clock\b.*\[get_ports \{?([^}\]\s]+)\}?\]", need(path).read_text(), re.M)
    if not ports:
        fail(f"{path}: no clock on a port")
    return ports


# Only the component names and the net connections are read. A net's
# connections come before its first '+', so the routing is skipped.
def read_def(path):
    components = {}
    nets = {}
    section = None
    net = None
    with open(need(path)) as source:
        for line in source:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                fields = text.split()
                components[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets":
                if text.startswith("- "):
                    _, name, *rest = text.split(None, 2)
                    net = name.replace("\\", "")
                    nets[net] = []
                    text = rest[0] if rest else ""
                elif net is None or not text.startswith("("):
                    net = None
                    continue
                for token in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)|[+;]", text):
                    if token.group(1) is None:
                        net = None
                        break
                    nets[net].append((token.group(1).replace("\\", ""), token.group(2)))
    if not components or not nets:
        fail(f"{path}: no components or no nets")
    pin_nets = {}
    for name, pins in nets.items():
        for pin in pins:
            pin_nets[pin] = name
    return components, nets, pin_nets


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text)


def liberty_group(tokens, position):
    group = {"attributes": {}, "groups": []}
    while tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            end = tokens.index(";", position)
            group["attributes"][name] = " ".join(tokens[position + 1:end]).strip('"')
            position = end + 1
            continue
        if tokens[position] != "(":
            raise ValueError(f"'{name}' is neither an attribute nor a group")
        end = tokens.index(")", position)
        arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
        position = end + 1
        if tokens[position] == "{":
            child, position = liberty_group(tokens, position + 1)
            child.update(type=name, arguments=arguments)
            group["groups"].append(child)
        else:
            group["attributes"][name] = arguments
            if tokens[position] == ";":
                position += 1
    return group, position + 1


def subgroups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def flat_value(table, where):
    values = [float(value) for row in table["attributes"].get("values", []) for value in re.split(r"[,\s]+", row.strip()) if value]
    if not values:
        fail(f"{where}: {table['type']} has no values")
    if max(values) != min(values):
        fail(f"{where}: {table['type']} varies with its index from {min(values)} to {max(values)}, "
             "and the annotated transition is not in the sign-off folder")
    return values[0]


# Every pin and bus of the cell, with its bits and the energy per transition
# (J) of each internal_power group and the 'when' that weighs it.
def read_macro_liberty(path, cell_name):
    try:
        tokens = liberty_tokens(need(path).read_text())
        top, _ = liberty_group(tokens + ["}"], 0)
        library = subgroups(top, "library")[0]
    except (ValueError, IndexError) as error:
        fail(f"{path}: unreadable Liberty ({error})")
    attributes = library["attributes"]
    voltage = re.fullmatch(r"(\d*\.?\d+)\s*(m?V)", attributes.get("voltage_unit", ""))
    capacitance = attributes.get("capacitive_load_unit", [])
    leakage = re.fullmatch(r"(\d*\.?\d+)\s*([munp])W", attributes.get("leakage_power_unit", ""))
    prefixes = {"m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
    if not voltage or len(capacitance) != 2 or capacitance[1].lower() not in ("ff", "pf") or not leakage:
        fail(f"{path}: no voltage, capacitance or leakage power unit")
    energy_unit = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0) \
        * float(capacitance[0]) * prefixes[capacitance[1][0].lower()]
    cells = [cell for cell in subgroups(library, "cell") if cell["arguments"] == [cell_name]]
    if len(cells) != 1:
        fail(f"{path}: no cell {cell_name}")
    cell = cells[0]
    types = {group["arguments"][0]: group["attributes"] for group in subgroups(library, "type")}

    pins = []
    for group in cell["groups"]:
        name = group["arguments"][0] if group["arguments"] else ""
        if group["type"] == "pin":
            bits = [name]
        elif group["type"] == "bus":
            bus_type = types.get(group["attributes"].get("bus_type"))
            if bus_type is None:
                fail(f"{path}: bus {name} has no type")
            low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
            bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
        else:
            continue
        powers = []
        for power in subgroups(group, "internal_power"):
            tables = [flat_value(table, f"{path}: {name}") for kind in ("rise_power", "fall_power", "power")
                      for table in subgroups(power, kind)]
            if not tables:
                fail(f"{path}: internal_power of {name} has no table")
            powers.append((sum(tables) / len(tables) * energy_unit, power["attributes"].get("when", "")))
        pins.append({"name": name, "bus": group["type"] == "bus", "bits": bits, "powers": powers,
                     "clock": group["attributes"].get("clock") == "true"})
    try:
        cell_leakage = float(cell["attributes"]["cell_leakage_power"]) * float(leakage.group(1)) * prefixes[leakage.group(2)]
    except (KeyError, ValueError):
        fail(f"{path}: no cell_leakage_power of {cell_name}")
    return pins, cell_leakage


def pin_activity(activity, instance, pin):
    key = f"{instance}.{pin}" if instance else pin
    if key not in activity:
        fail(f"no activity for {instance}/{pin}" if instance else f"no activity for port {pin}")
    return activity[key]


# A 'when' of one pin, plain or negated, weighs the energy by that pin's
# static probability, as the timer does.
def when_duty(when, activity, instance):
    if not when:
        return 1.0
    match = re.fullmatch(r"(!?)(\w+)", re.sub(r"[\s()]", "", when))
    if not match:
        fail(f"cannot weigh internal_power when '{when}' of {instance}")
    duty = pin_activity(activity, instance, match.group(2))[1]
    return 1.0 - duty if match.group(1) else duty


def clock_network(clock_ports, nets, pin_nets, cells):
    port_nets = [net for net, pins in nets.items() for port in clock_ports if ("PIN", port) in pins]
    if len(port_nets) != len(clock_ports):
        fail(f"clock ports {', '.join(clock_ports)}: {len(port_nets)} nets found in the layout")
    reached = set()
    queue = list(port_nets)
    while queue:
        for instance, pin in nets[queue.pop()]:
            cell = cells.get(instance, "")
            if pin in DRIVER_PINS or instance in reached or not (REPEATER.match(cell) or CLOCK_GATE.match(cell)):
                continue
            outputs = [pin_nets[(instance, name)] for name in DRIVER_PINS if (instance, name) in pin_nets]
            if not outputs:
                fail(f"{instance} ({cell}) on a clock net drives no net")
            reached.add(instance)
            queue.extend(outputs)
    return reached


# Loads of a hold buffer are followed through buffers and inverters, as in
# the hold buffer report: a scan input (SI) is a shift endpoint, a scan
# enable (SE) is counted apart, and any other pin or a port is functional.
def hold_kind(buffer, nets, pin_nets, cells):
    kinds = set()
    seen = {buffer}
    queue = [buffer]
    while queue:
        driver = queue.pop()
        net = pin_nets.get((driver, "Y"))
        if net is None:
            fail(f"hold buffer chain at {driver} drives no net")
        for instance, pin in nets[net]:
            if (instance, pin) == (driver, "Y"):
                continue
            if instance == "PIN":
                kinds.add("func")
            elif REPEATER.match(cells.get(instance, "")):
                if instance not in seen:
                    seen.add(instance)
                    queue.append(instance)
            else:
                kinds.add({"SI": "shift", "SE": "scan_enable"}.get(pin, "func"))
    if not kinds:
        fail(f"hold buffer {buffer} reaches no endpoint")
    if "scan_enable" in kinds:
        return "scan_enable"
    return "both" if kinds == {"shift", "func"} else kinds.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path)
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--spare-prefix", required=True)
    options = parser.parse_args()
    folder = options.signoff

    declared = read_limits(options.limits)
    figures, run = read_report(folder / "report.json")
    instances = read_instances(folder / "power/instances.tsv")
    activity = read_activity(folder / "activity/activity.tcl")
    clock_ports = read_clock_ports(folder / "power/mode.sdc")
    components, nets, pin_nets = read_def(folder / "layout/final.def")

    # the power table covers the layout
    mismatched = [name for name, cell in components.items() if instances.get(name, ("",))[0] != cell]
    extra = len(set(instances) - set(components))
    if mismatched or extra:
        fail(f"power/instances.tsv and layout/final.def differ: {len(mismatched)} components missing or of "
             f"another cell (first {mismatched[:1]}), {extra} instances not in the layout")
    cells = {name: values[0] for name, values in instances.items()}

    # classes, first match wins
    clock_tree = clock_network(clock_ports, nets, pin_nets, cells)
    hold_names = {"func": "hold buffers, functional", "shift": "hold buffers, scan links",
                  "both": "hold buffers, both", "scan_enable": "hold buffers, scan enable"}
    order = ["SRAM, Liberty", "SRAM, declared", "registers", "clock tree", "clock gates", *hold_names.values(),
             "combinational", "spares", "fill and tap"]
    members = {name: [] for name in order}
    for name, (cell, *_) in instances.items():
        leaf = name.split("/")[-1]
        if cell in declared:
            members["SRAM, Liberty"].append(name)
        elif name.startswith(options.spare_prefix):
            members["spares"].append(name)
        elif PHYSICAL.match(cell):
            members["fill and tap"].append(name)
        elif leaf.startswith("hold") and REPEATER.match(cell):
            members[hold_names[hold_kind(name, nets, pin_nets, cells)]].append(name)
        elif CLOCK_GATE.match(cell):
            members["clock gates"].append(name)
        elif name in clock_tree:
            members["clock tree"].append(name)
        elif REGISTER.match(cell):
            members["registers"].append(name)
        else:
            members["combinational"].append(name)
    sram = sorted(members["SRAM, Liberty"])
    if not sram:
        fail(f"no instance of {', '.join(declared)} in power/instances.tsv")
    if not members["clock tree"]:
        fail(f"no buffer or inverter found on the nets of {', '.join(clock_ports)}")

    def sums(names):
        return [1e3 * sum(instances[name][part] for name in names) for part in (1, 2, 3)]

    rows = []
    for name in order:
        if name == "SRAM, declared":
            rows.append((name, len(sram), None, sum(declared[cells[instance]] for instance in sram)))
        elif members[name] or not name.startswith("hold"):
            parts = sums(members[name])
            rows.append((name, len(members[name]), parts, sum(parts)))
    columns = [sum(row[2][part] for row in rows if row[2]) for part in range(3)]
    total = sum(row[3] for row in rows)

    print(f"power of the workload by class, mW, from {folder}")
    if run:
        print(f"sign-off: {run}")
    print()
    print(f"  {'class':<28} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}")
    for name, count, parts, power in rows:
        split = "".join(f" {value:10.3f}" for value in parts) if parts else f" {'-':>10}" * 3
        print(f"  {name:<28} {count:7d}{split} {power:10.3f}")
    print(f"  {'total':<28} {len(instances):7d}" + "".join(f" {value:10.3f}" for value in columns) + f" {total:10.3f}")
    print(f"  {'sign-off (report.json)':<28} {'':7}" + "".join(
        f" {figures[name]:10.3f}" for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")))
    print(f"  SRAM, declared: {', '.join(f'{cell} {value} mW each' for cell, value in declared.items())}, from {options.limits}")

    # the timer's own groups, for comparison
    power_of = {row[0]: row[3] for row in rows}
    spare_registers = [name for name in members["spares"] if REGISTER.match(cells[name])]
    groups = {
        "macro_power_mw": power_of["SRAM, Liberty"] + power_of["SRAM, declared"],
        "clock_power_mw": power_of["clock tree"] + power_of["clock gates"],
        "sequential_power_mw": power_of["registers"] + sum(sums(spare_registers)),
    }
    groups["combinational_power_mw"] = total - sum(groups.values())
    print()
    print("  the same power in sign-off's groups (clock: clock tree and gates; sequential: registers and spare registers)")
    print(f"  {'group':<28} {'here':>10} {'sign-off':>10} {'difference':>10}")
    for name, value in groups.items():
        print(f"  {name:<28} {value:10.3f} {figures[name]:10.3f} {round(value - figures[name], 3) + 0.0:+10.3f}")

    # register banks by pin
    cell = cells[sram[0]]
    if any(cells[name] != cell for name in sram):
        fail("SRAMs of more than one cell")
    pins, cell_leakage = read_macro_liberty(folder / "power/macro0.lib", cell)
    powered = [pin for pin in pins if pin["powers"]]
    clock_pin = next((pin["name"] for pin in pins if pin["clock"]), None)
    if clock_pin is None:
        fail(f"power/macro0.lib: {cell} has no clock pin")

    def pin_power(instance, pin):
        rate = sum(pin_activity(activity, instance, bit)[0] for bit in pin["bits"])
        power = sum(energy * when_duty(when, activity, instance) * pin_activity(activity, instance, bit)[0]
                    for energy, when in pin["powers"] for bit in pin["bits"])
        return rate, power * 1e6

    print()
    print(f"{cell} internal power by pin: Liberty energy per transition (mean of rise_power and fall_power,")
    print("weighed by 'when'), times the pin's toggle rate on the workload. Every energy table in")
    print("power/macro0.lib holds one value across its transition index, so the annotated transition does not matter.")
    detail = sram[0]
    print()
    print(f"  {detail}")
    print(f"  {'pin':<10} {'bits':>5} {'toggles/s':>11} {'pJ each':>8} {'internal uW':>12}")
    for pin in pins:
        rate, power = pin_power(detail, pin)
        if pin["powers"]:
            print(f"  {pin['name']:<10} {len(pin['bits']):5d} {rate:11.4g} {power / rate * 1e6 if rate else 0.0:8.3f} {power:12.3f}")
        else:
            print(f"  {pin['name']:<10} {len(pin['bits']):5d} {rate:11.4g} {'-':>8} {'-':>12}  no internal_power")
    clock_net = pin_nets.get((detail, clock_pin))
    drivers = [(instance, pin) for instance, pin in nets.get(clock_net, []) if pin in DRIVER_PINS]
    if len(drivers) != 1:
        fail(f"{detail}/{clock_pin}: no single driver in the layout")
    driver, output = drivers[0]
    print(f"  {clock_pin} is on net {clock_net}, driven by {driver} ({cells[driver]}), "
          f"whose {output} toggles {pin_activity(activity, driver, output)[0]:.4g}/s")

    scalar = [pin for pin in powered if not pin["bus"]]
    buses = [pin for pin in powered if pin["bus"]]
    print()
    print("  internal power of each SRAM by pin, uW; switching is the power of the nets it drives")
    heading = "".join(f" {pin['name']:>9}" for pin in powered)
    print(f"  {'instance':<34}{heading} {'pins':>9} {'sign-off':>9} {'diff':>8} {'switching':>9} {'leakage':>8} {'total':>9}")
    def bank_row(label, values):
        print(f"  {label:<34}" + "".join(f" {value:9.3f}" for value in values[:-4])
              + f" {values[-4]:8.3f}" + "".join(f" {value:9.3f}" for value in values[-3:]))

    table = []
    for instance in sram:
        by_pin = [pin_power(instance, pin)[1] for pin in powered]
        internal, switching, leakage = (1e6 * value for value in instances[instance][1:])
        table.append(by_pin + [sum(by_pin), internal, internal - sum(by_pin), switching, leakage,
                               internal + switching + leakage])
        bank_row(instance, table[-1])
    summed = [sum(column) for column in zip(*table)]
    bank_row(f"all {len(sram)}", summed)

    scalar_sum = sum(summed[index] for index, pin in enumerate(powered) if not pin["bus"])
    bus_sum = sum(summed[index] for index, pin in enumerate(powered) if pin["bus"])
    signoff_internal = summed[len(powered) + 1]
    tolerance = TOLERANCE_UW * len(sram)
    if abs(signoff_internal - summed[len(powered)]) <= tolerance:
        print("  the pins add up to sign-off's internal power")
    elif buses and abs(signoff_internal - scalar_sum) <= tolerance:
        print(f"  sign-off's internal power is that of the pins {', '.join(pin['name'] for pin in scalar)} alone "
              f"(within {abs(signoff_internal - scalar_sum):.3f} uW over {len(sram)} SRAMs); the internal_power")
        print(f"  that the Liberty gives the buses {', '.join(pin['name'] for pin in buses)} ({bus_sum:.3f} uW) is not in it")
    else:
        print(f"  the pins do not add up to sign-off's internal power: {signoff_internal - summed[len(powered)]:+.3f} uW "
              f"against every pin, {signoff_internal - scalar_sum:+.3f} uW against the single-bit pins")
    leakage_off = [name for name in sram if abs(instances[name][3] - cell_leakage) > 1e-9]
    print(f"  leakage: cell_leakage_power {cell_leakage * 1e6:.3f} uW per SRAM; "
          + (f"{len(leakage_off)} SRAMs differ from it" if leakage_off else "every SRAM carries it"))

    print()
    ports = ", ".join(f"{port} {pin_activity(activity, '', port)[0]:.4g}/s" for port in clock_ports)
    print(f"  chip enable and clock of each SRAM on the workload (clock ports: {ports})")
    print(f"  {'instance':<34} {'ce_in duty':>10} {'ce_in toggles/s':>16} {clock_pin + ' toggles/s':>14} {clock_pin + ' duty':>9}")
    for instance in sram:
        ce_rate, ce_duty = pin_activity(activity, instance, "ce_in")
        clock_rate, clock_duty = pin_activity(activity, instance, clock_pin)
        print(f"  {instance:<34} {ce_duty:10.4f} {ce_rate:16.4g} {clock_rate:14.4g} {clock_duty:9.3f}")

    # sign-off's totals
    failures = []
    for index, name in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if abs(columns[index] - figures[name]) > TOLERANCE_MW:
            failures.append(f"{name}: {columns[index]:.6f} mW here, {figures[name]:.6f} mW in report.json")
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        failures.append(f"power_mw: classes add up to {total:.6f} mW, report.json has {figures['power_mw']:.6f} mW")
    if abs(groups["macro_power_mw"] - figures["macro_power_mw"]) > TOLERANCE_MW:
        failures.append(f"macro_power_mw: Liberty and declared parts add up to {groups['macro_power_mw']:.6f} mW, "
                        f"report.json has {figures['macro_power_mw']:.6f} mW")
    print()
    if failures:
        fail("; ".join(failures))
    print(f"classes add up to sign-off's power_mw {figures['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
