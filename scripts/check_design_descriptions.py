"""Each configuration's design description against the block's: they may
differ only in the period and target of core_clk. Any other field that
differs (a file added to one list only, another clock, the testbench)
fails the check, as does a file that cannot be read."""
import json
import sys


def differences(base, other, path=""):
    if isinstance(base, dict) and isinstance(other, dict):
        for key in sorted(set(base) | set(other)):
            where = f"{path}.{key}" if path else key
            if key not in base or key not in other:
                yield f"{where}: only in {'the block' if key in base else 'the configuration'}"
            else:
                yield from differences(base[key], other[key], where)
    elif isinstance(base, list) and isinstance(other, list):
        if len(base) != len(other):
            yield f"{path}: {len(base)} entries in the block, {len(other)} here"
        for index, (left, right) in enumerate(zip(base, other)):
            yield from differences(left, right, f"{path}[{index}]")
    elif base != other:
        yield f"{path}: {base!r} in the block, {other!r} here"


def core_clock_timing(description, path):
    entries = [index for index, clock in enumerate(description.get("clocks", [])) if clock.get("port") == "core_clk"]
    if len(entries) != 1:
        sys.exit(f"CHECK design_descriptions FAIL {path}: {len(entries)} core_clk entries, one expected")
    return {f"clocks[{entries[0]}].period_ns", f"clocks[{entries[0]}].target_ns"}


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_design_descriptions.py BLOCK_DESCRIPTION DESCRIPTION...")
    descriptions = {}
    for path in sys.argv[1:]:
        try:
            with open(path) as handle:
                descriptions[path] = json.load(handle)
        except (OSError, ValueError) as error:
            sys.exit(f"CHECK design_descriptions FAIL {path}: {error}")

    base_path = sys.argv[1]
    base = descriptions[base_path]
    allowed = core_clock_timing(base, base_path)
    failures = 0
    for path in sys.argv[2:]:
        other = descriptions[path]
        if core_clock_timing(other, path) != allowed:
            print(f"{path}: core_clk stands at another place in the clock list")
            failures += 1
            continue
        found = [line for line in differences(base, other) if line.split(":")[0] not in allowed]
        clock = next(clock for clock in other["clocks"] if clock["port"] == "core_clk")
        if found:
            failures += 1
            print(f"{path}: {len(found)} fields differ from {base_path} beside core_clk")
            for line in found:
                print(f"  {line}")
        else:
            print(f"{path}: equal to {base_path} but for core_clk at {clock['period_ns']} ns")
    print(f"CHECK design_descriptions {'PASS' if failures == 0 else 'FAIL'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
