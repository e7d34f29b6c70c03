#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# Sides of the port groups, as doc/integration.rst (Pins) gives them
SIDES = [
    ("west", r"(pred|decision)_\w+(\[\d+\])?"),
    ("notch", r"return_\w+(\[\d+\])?"),
    ("south", r"ref_\w+(\[\d+\])?"),
    ("north", r"(reg|scan|test)_\w+(\[\d+\])?|core_clk|reg_clk|test_clk|core_rst_n|reg_rst_n"),
]
COLUMNS = ["port", "direction", "side", "index", "layer", "x_um", "y_um", "width_um", "height_um"]
TOLERANCE_UM = 0.001
EDGE_TOLERANCE_UM = 1.0  # the notch pins stand up to 1 um inside the L


class Fault(Exception):
    pass


def near(a, b):
    return abs(a - b) <= EDGE_TOLERANCE_UM


def outline_shares(path):
    text = open(path).read()
    shares = []
    for key in ("width", "height"):
        found = re.search(r"set ::kiowa_notch_%s_share\s+([0-9.]+)" % key, text)
        if not found:
            raise Fault(f"notch {key} share not found in {path}")
        shares.append(float(found.group(1)))
    return shares


def abstract_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not size:
        raise Fault(f"{path} has no SIZE")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND) ;", body):
            continue
        direction = re.search(r"DIRECTION (\w+) ;", body)
        port = body[body.index("    PORT"):] if "    PORT" in body else ""
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", port)
        if not direction or len(shapes) != 1:
            raise Fault(f"{path}: pin {name} has {len(shapes)} shapes")
        layer, *box = shapes[0]
        pins[name] = {"direction": direction.group(1).lower(), "layer": layer, "box": [float(v) for v in box]}
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="pin order file of the hand-off")
    parser.add_argument("--lef", required=True, help="abstract of the hand-off")
    parser.add_argument("--outline", required=True, help="layout script that holds the notch shares")
    args = parser.parse_args()

    faults = []
    try:
        width_share, height_share = outline_shares(args.outline)
        (width, height), pins = abstract_pins(args.lef)
        with open(args.pins) as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != COLUMNS:
                raise Fault(f"{args.pins}: columns {reader.fieldnames}, not {COLUMNS}")
            rows = list(reader)
    except (OSError, Fault) as error:
        print(f"FAULT {error}")
        return 1
    notch_x = round((width - width_share * width) / 0.005) * 0.005
    notch_y = round((height - height_share * height) / 0.005) * 0.005

    # Each row against the abstract
    listed = {}
    for row in rows:
        name = row["port"]
        if name in listed:
            faults.append(f"{name} is listed twice")
        listed[name] = row
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{name} is not a signal pin of the abstract")
            continue
        x0, y0, x1, y1 = pin["box"]
        x, y = float(row["x_um"]), float(row["y_um"])
        if row["layer"] != pin["layer"] or row["direction"] != pin["direction"] \
                or abs(x - (x0 + x1) / 2) > TOLERANCE_UM or abs(y - (y0 + y1) / 2) > TOLERANCE_UM:
            faults.append(f"{name}: {row['direction']} {row['layer']} at {x} {y}, the abstract has "
                          f"{pin['direction']} {pin['layer']} at {(x0 + x1) / 2:.3f} {(y0 + y1) / 2:.3f}")
        wanted = [side for side, pattern in SIDES if re.fullmatch(pattern, name)]
        if wanted != [row["side"]]:
            faults.append(f"{name} is on {row['side']}, its group belongs on {wanted}")
        touches = {"west": near(x0, 0), "south": near(y0, 0),
                   "north": near(y1, height) and x1 <= notch_x + EDGE_TOLERANCE_UM,
                   "notch": (near(x1, notch_x) and y0 >= notch_y - EDGE_TOLERANCE_UM)
                   or (near(y1, notch_y) and x0 >= notch_x - EDGE_TOLERANCE_UM)}
        if not touches.get(row["side"]):
            faults.append(f"{name}: the abstract's shape does not touch the {row['side']} edge")
    for name in sorted(set(pins) - set(listed)):
        faults.append(f"{name}: a signal pin of the abstract that the file leaves out")

    # Order along each edge
    for side in ("west", "notch", "south", "north"):
        members = [row for row in rows if row["side"] == side]
        if [int(row["index"]) for row in members] != list(range(1, len(members) + 1)):
            faults.append(f"{side}: indices are not 1 to {len(members)} in file order")
        if side == "notch":
            keys = [(0, -float(row["y_um"])) if near(float(row["x_um"]) + float(row["width_um"]) / 2, notch_x)
                    else (1, float(row["x_um"])) for row in members]
        else:
            keys = [float(row["y_um"] if side == "west" else row["x_um"]) for row in members]
        if keys != sorted(keys) or len(set(keys)) != len(keys):
            faults.append(f"{side}: the pins are not in order along the edge")

    counts = ", ".join(f"{sum(row['side'] == side for row in rows)} {side}" for side in ("west", "notch", "south", "north"))
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if faults:
        print(f"pin order file: {len(faults)} faults")
        return 1
    print(f"pin order file passes: {counts}, every signal pin of the abstract in place and in order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
