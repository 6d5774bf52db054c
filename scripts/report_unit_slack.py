"""Worst setup slack of each unit, from the slack of every endpoint: a
layout stage's table (flow/lib/unit_slack.tcl, 'PIN<TAB>SLACK_PS') or
sign-off's own table of a mode and corner (timing/MODE/CORNER/sta.tsv,
slacks in ns). A unit is the first part of the endpoint's name (u_fill,
g_lane[3] counted as the lanes, g_bank[5] as the banks). Endpoints that
only the other clock captures stay in, under their own unit.

Prints, for each unit, its endpoints, those under the margin given
(by default 91 ps, the period lost from 1000 to 909 ps), the worst slack
and its endpoint. Fails on a missing file, an unread line or no endpoint."""
import argparse
import re
import sys

UNIT_NAMES = {
    "g_lane": "lanes", "u_read_xbar": "read crossbar", "u_fill": "fill", "u_readout": "read-out",
    "u_collector": "collector", "g_bank": "banks", "u_bank_arbiter": "bank arbiter", "u_issue": "issue",
    "u_scoreboard": "scoreboard", "u_writeback": "writeback", "u_beat_pack": "beat pack", "u_csr": "registers",
    "u_core_reset": "core reset", "u_cfg_reset": "cfg reset",
}


def unit_of(pin):
    head = re.split(r"[./\\]", pin.lstrip("\\"), maxsplit=1)[0]
    head = re.sub(r"\[\d+\]$", "", head)
    return UNIT_NAMES.get(head, "ports and others" if "/" not in pin and "." not in pin else head)


def read_table(path):
    signoff_table = path.endswith("sta.tsv")
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            try:
                if signoff_table:
                    # sign-off's table: slack, side, check, ..., slack in ns, pin, from
                    if fields[0] != "slack":
                        continue
                    if len(fields) != 7:
                        raise ValueError("not seven fields")
                    if fields[1] != "max" or fields[2] not in ("setup", "output setup"):
                        continue
                    pin, slack = fields[5], float(fields[4]) * 1000.0
                else:
                    if len(fields) != 2:
                        raise ValueError("not two fields")
                    pin, slack = fields[0], float(fields[1])
            except ValueError as error:
                sys.exit(f"{path}:{number}: unread line ({error}): {line}")
            if pin not in slacks or slack < slacks[pin]:
                slacks[pin] = slack
    if not slacks:
        sys.exit(f"{path}: no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--margin", type=float, default=91.0)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()
    slacks = read_table(arguments.table)
    units = {}
    for pin, slack in slacks.items():
        units.setdefault(unit_of(pin), []).append((slack, pin))
    print(f"{arguments.label or arguments.table}: {len(slacks)} endpoints, worst setup slack by unit")
    print(f"{'unit':<18} {'endpoints':>9} {'under ' + format(arguments.margin, 'g') + ' ps':>12} {'worst ps':>9}  worst endpoint")
    for unit, entries in sorted(units.items(), key=lambda item: min(item[1])[0]):
        entries.sort()
        under = sum(1 for slack, _ in entries if slack < arguments.margin)
        print(f"{unit:<18} {len(entries):>9} {under:>12} {entries[0][0]:>+9.1f}  {entries[0][1]}")


if __name__ == "__main__":
    main()
