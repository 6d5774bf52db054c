"""Print a clock's period in ps from a design description (the clocks list,
period_ns), for the constraints of a speed grade. Fails on a missing file,
clock or period."""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_period.py DESIGN_JSON PORT")
    path, port = sys.argv[1:]
    with open(path) as handle:
        design = json.load(handle)
    periods = [clock["period_ns"] for clock in design.get("clocks", []) if clock.get("port") == port]
    if len(periods) != 1:
        sys.exit(f"{path}: {len(periods)} clocks on port {port}, not one")
    picoseconds = round(float(periods[0]) * 1000.0, 3)
    print(f"{picoseconds:g}")


if __name__ == "__main__":
    main()
