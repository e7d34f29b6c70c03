#!/usr/bin/env python3
import argparse
import re
import sys

TOLERANCE_NS = 0.005

# The resets are bounded by a maximum delay from the pin, which the view gives as a setup arc
RESET_PORTS = ("core_rst_n", "reg_rst_n")


def view_arcs(path):
    """Setup and hold of each input at zero slew, the larger of rise and fall, with its clock."""
    text = open(path).read()
    arcs = {}
    for name, body in re.findall(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for timing in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type : (\w+);", timing)
            clock = re.search(r'related_pin : "([^"]+)";', timing)
            if not kind or kind.group(1) not in ("setup_rising", "hold_rising"):
                continue
            tables = re.findall(r'(?:rise|fall)_constraint\(\w+\) \{\s*values\("([-0-9.e]+)', timing)
            if not clock or len(tables) != 2:
                raise ValueError(f"{path}: {name} has a {kind.group(1)} arc that is not understood")
            side = "setup" if kind.group(1) == "setup_rising" else "hold"
            arcs.setdefault(name, {"clock": clock.group(1)})[side] = max(float(value) for value in tables)
    if not arcs:
        raise ValueError(f"{path}: no setup or hold arcs")
    return arcs


def flat_arcs(path):
    arcs = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}:{number}: not understood: {line.strip()}")
        port, clock, setup, hold = words
        arcs[port] = {"clock": clock}
        for side, value in (("setup", setup), ("hold", hold)):
            if value != "none":
                arcs[port][side] = float(value)
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="Liberty view of one corner")
    parser.add_argument("--flat", required=True, help="pin-referred setup and hold from the flat netlist")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    try:
        view = view_arcs(args.view)
        flat = flat_arcs(args.flat)
    except (OSError, ValueError) as error:
        print(f"FAULT {error}")
        return 1

    faults = []
    compared = 0
    worst = (0.0, "")
    for port in sorted((set(view) | set(flat)) - set(RESET_PORTS)):
        if port not in flat:
            faults.append(f"{port}: the view has arcs that the flat netlist does not time")
            continue
        if port not in view:
            if "setup" in flat[port] or "hold" in flat[port]:
                faults.append(f"{port}: timed on the flat netlist, no arc in the view")
            continue
        if view[port]["clock"] != flat[port]["clock"]:
            faults.append(f"{port}: related to {view[port]['clock']} in the view, {flat[port]['clock']} on the netlist")
            continue
        for side in ("setup", "hold"):
            if (side in view[port]) != (side in flat[port]):
                faults.append(f"{port}: {side} in only one of the view and the flat netlist")
                continue
            if side not in view[port]:
                continue
            compared += 1
            difference = view[port][side] - flat[port][side]
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {side}")
            if abs(difference) > TOLERANCE_NS:
                faults.append(f"{port} {side}: {view[port][side]:.3f} ns in the view, "
                              f"{flat[port][side]:.3f} ns on the flat netlist")

    for port in ("pred_valid",):
        if port in view and port in flat:
            print(f"{args.corner} {port} setup {view[port]['setup']:.3f} ns in the view, "
                  f"{flat[port]['setup']:.3f} ns on the flat netlist")
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if len(faults) > 20:
        print(f"FAULT {len(faults) - 20} more")
    if faults or not compared:
        print(f"arcs of {args.corner}: {len(faults)} faults in {compared} arcs")
        return 1
    print(f"arcs of {args.corner} pass: {compared} setup and hold arcs within {TOLERANCE_NS * 1000:.0f} ps "
          f"of the flat netlist, largest difference {worst[0] * 1000:+.1f} ps at {worst[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
