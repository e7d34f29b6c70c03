#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

NOTCH_WIDTH_SHARE = 0.35
NOTCH_HEIGHT_SHARE = 0.40
UTILIZATION_TARGET = 54.0
UTILIZATION_BAND = 2.0
HALO = 20.0
CHANNEL = 80.0
# Notch pins stop short of the notch, whose obstruction they must not touch
NOTCH_PIN_SETBACK = 1.0
STREET = 200.0
CORRIDOR = 120.0
MOUTH = 40.0
CHAINS = 16
CHAINS_PER_GROUP = 4
CHAIN_SPREAD = 0.05
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
LARGE = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SMALL = "RM_IHPSG13_1P_256x64_c2_bm_bist"
FILL = re.compile(r"^sg13g2_(fill|decap)")
RETURN_REACH = 60.0
RETURN_DATA_BITS = 64
# Synthesis names, once the DEF escapes are off (u_recon.return_data[5]$_DFFE_PP_)
RETURN_FLOP = re.compile(r"u_recon[./]return_(valid|data)(?:_reg)?(?:\[(\d+)\])?(?:\$\S*)?")

SIDES = {
    "west": [r"pred_valid", r"pred_ready", r"pred_data\[\d+\]", r"pred_residual\[\d+\]",
             r"decision_valid", r"decision_ready", r"decision_data\[\d+\]"],
    "notch": [r"return_valid", r"return_data\[\d+\]"],
    "south": [r"ref_valid", r"ref_ready", r"ref_addr\[\d+\]", r"ref_data\[\d+\]"],
    "north": [r"reg_req", r"reg_ack", r"reg_write", r"reg_addr\[\d+\]", r"reg_wdata\[\d+\]", r"reg_rdata\[\d+\]",
              r"core_clk", r"core_rst_n", r"reg_clk", r"reg_rst_n", r"test_clk", r"test_mode", r"scan_en",
              r"scan_in\[\d+\]", r"scan_out\[\d+\]"],
}
SIDE_COUNTS = {"west": 204, "notch": 65, "south": 98, "north": 122}

# DEF orientation: turned a quarter (W, E and flipped forms) swaps width and height
QUARTER = {"W", "E", "FW", "FE"}
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def fail(self, check, text):
        self.failures.append(f"FAIL {check}: {text}")

    def note(self, text):
        self.lines.append(text)


def strip_escapes(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    manufacturing_grid = None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text)
        if match:
            manufacturing_grid = float(match.group(1))
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1) if kind else "CORE", "pins": pins}
    return masters, manufacturing_grid


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.M | re.S):
        sections[match.group(1)] = match.group(2)
    return sections


def statements(section):
    for statement in section.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    dbu = float(units.group(1))
    design["dbu"] = dbu
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / dbu for v in die.groups())
    rows = []
    for row in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y = int(row.group(3)) / dbu, int(row.group(4)) / dbu
        count, step = int(row.group(6)), int(row.group(8)) / dbu
        rows.append((row.group(1), row.group(2), x, y, x + count * step))
    design["rows"] = rows
    sections = def_sections(text)
    for needed in ("COMPONENTS", "PINS"):
        if needed not in sections:
            raise ValueError(f"DEF has no {needed} section")

    components = {}
    for statement in statements(sections["COMPONENTS"]):
        tokens = statement.split()
        name, master = strip_escapes(tokens[0]), tokens[1]
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        components[name] = {
            "master": master,
            "placed": placed is not None,
            "x": int(placed.group(2)) / dbu if placed else None,
            "y": int(placed.group(3)) / dbu if placed else None,
            "raw_x": int(placed.group(2)) if placed else None,
            "raw_y": int(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": tuple(int(v) / dbu for v in halo.groups()) if halo else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(sections["PINS"]):
        name = strip_escapes(statement.split()[0])
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        shapes = []
        for (layer, x0, y0, x1, y1), (px, py, orient) in zip(layers, places):
            x0, y0, x1, y1 = (int(v) for v in (x0, y0, x1, y1))
            if orient in ("S", "FS"):
                y0, y1 = -y1, -y0
            if orient in ("S", "FN"):
                x0, x1 = -x1, -x0
            if orient in ("W", "E", "FW", "FE"):
                x0, y0, x1, y1 = -y1, x0, -y0, x1
            shapes.append((layer, (int(px) + x0) / dbu, (int(py) + y0) / dbu, (int(px) + x1) / dbu, (int(py) + y1) / dbu))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    design["pins"] = pins

    blockages = []
    for statement in statements(sections.get("BLOCKAGES", "")):
        kind = statement.split()[0]
        soft = "+ SOFT" in statement
        layer = statement.split()[1] if kind == "LAYER" else None
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            blockages.append({"kind": kind, "layer": layer, "soft": soft, "box": tuple(int(v) / dbu for v in rect)})
    design["blockages"] = blockages

    design["special_wires"] = list(path_boxes(sections.get("SPECIALNETS", ""), dbu, special=True))
    nets = {}
    net_wires = []
    for statement in statements(sections.get("NETS", "")):
        name = strip_escapes(statement.split()[0])
        connections = [(strip_escapes(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        nets[name] = connections
        for box in path_boxes("- " + statement + " ;", dbu, special=False):
            net_wires.append((name,) + box)
    design["nets"] = nets
    design["net_wires"] = net_wires
    return design


def path_boxes(section, dbu, special):
    """Yields (layer, x0, y0, x1, y1) for each wire segment of routed nets."""
    for statement in statements(section):
        for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", statement)[1:]:
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            width = int(tokens[1]) / dbu if special and len(tokens) > 1 and tokens[1].isdigit() else 0.0
            points = []
            index = 0
            while index < len(tokens):
                if tokens[index] == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    previous = points[-1] if points else (0, 0)
                    x = previous[0] if x == "*" else int(x) / dbu
                    y = previous[1] if y == "*" else int(y) / dbu
                    points.append((x, y))
                    index += 4 if tokens[index + 3] == ")" else 5
                else:
                    index += 1
            # Special wires end flush with their points; the width lies across
            half = width / 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                across_x = half if x0 == x1 else 0.0
                across_y = half if y0 == y1 else 0.0
                yield (layer, min(x0, x1) - across_x, min(y0, y1) - across_y, max(x0, x1) + across_x, max(y0, y1) + across_y)
            if len(points) == 1:
                x, y = points[0]
                yield (layer, x - half, y - half, x + half, y + half)


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=1e-6):
    return outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack


def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in QUARTER:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def check_outline(design, report):
    x0, y0, x1, y1 = design["die"]
    notch = (round(x1 - NOTCH_WIDTH_SHARE * (x1 - x0), 3), round(y1 - NOTCH_HEIGHT_SHARE * (y1 - y0), 3), x1, y1)
    report.note(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, notch from ({notch[0]:.2f}, {notch[1]:.2f})")
    return notch


def check_notch(design, masters, notch, report):
    for name, _, x, y, x_end in design["rows"]:
        if overlaps((x, y, x_end, y + 3.78), notch):
            report.fail("notch", f"row {name} at ({x:.2f}, {y:.2f}) enters the notch")
    for name, component in design["components"].items():
        if component["placed"] and overlaps(box_of(component, masters), notch):
            report.fail("notch", f"instance {name} lies in the notch")
    for name, pin in design["pins"].items():
        for layer, *box in pin["shapes"]:
            if overlaps(tuple(box), notch):
                report.fail("notch", f"pin {name} on {layer} enters the notch")
    for layer, *box in design["special_wires"]:
        if overlaps(tuple(box), notch):
            report.fail("notch", f"supply wire on {layer} at ({box[0]:.2f}, {box[1]:.2f}) enters the notch")
    for name, layer, *box in design["net_wires"]:
        if overlaps(tuple(box), notch):
            report.fail("notch", f"wire of {name} on {layer} enters the notch")
    placement = [b for b in design["blockages"] if b["kind"] == "PLACEMENT" and not b["soft"]]
    if not any(covers(b["box"], notch) for b in placement):
        report.fail("notch", "no hard placement blockage covers the notch")
    for layer in SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]:
        if not any(b["kind"] == "LAYER" and b["layer"] == layer and covers(b["box"], notch) for b in design["blockages"]):
            report.fail("notch", f"no {layer} blockage covers the notch")


def check_utilization(design, masters, notch, settings, report, stage):
    core = tuple(float(v) for v in settings["CORE_AREA"].split())
    clipped = (max(core[0], notch[0]), max(core[1], notch[1]), min(core[2], notch[2]), min(core[3], notch[3]))
    core_area = area(core) - area(clipped)
    cells = macros = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            report.fail("utilization", f"no LEF for {component['master']}")
            continue
        if FILL.match(component["master"]):
            continue
        size = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macros += size
        else:
            cells += size
    utilization = 100.0 * (cells + macros) / core_area
    report.note(f"utilization {utilization:.1f}% ({cells / 1e6:.3f} mm2 cells, {macros / 1e6:.3f} mm2 macros, "
                f"{core_area / 1e6:.3f} mm2 L core)")
    if stage == "floorplan" and abs(utilization - UTILIZATION_TARGET) > UTILIZATION_BAND:
        report.fail("utilization", f"{utilization:.1f}% at the floorplan, target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_BAND:.0f}")


def check_pins(design, notch, report):
    x0, y0, x1, y1 = design["die"]
    counts = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((s for s, patterns in SIDES.items() if any(re.fullmatch(p, name) for p in patterns)), None)
        if side is None:
            report.fail("pins", f"port {name} has no side")
            continue
        counts[side] += 1
        if not pin["shapes"]:
            report.fail("pins", f"port {name} has no pin shape")
            continue
        for layer, bx0, by0, bx1, by1 in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                report.fail("pins", f"port {name} on {layer}")
            on_side = {
                "west": abs(bx0 - x0) < 1e-3,
                "south": abs(by0 - y0) < 1e-3 and bx1 <= notch[0],
                "north": abs(by1 - y1) < 1e-3 and bx1 <= notch[0],
                "notch": (0 <= notch[0] - bx1 <= NOTCH_PIN_SETBACK and by0 >= notch[1])
                or (0 <= notch[1] - by1 <= NOTCH_PIN_SETBACK and bx0 >= notch[0]),
            }[side]
            if not on_side:
                report.fail("pins", f"port {name} at ({bx0:.2f}, {by0:.2f}) is not on the {side} side")
    for side, expected in SIDE_COUNTS.items():
        if counts[side] != expected:
            report.fail("pins", f"{counts[side]} ports on the {side} side, expected {expected}")
    report.note("pins: " + ", ".join(f"{side} {counts[side]}" for side in SIDE_COUNTS))


def check_macros(design, masters, notch, settings, manufacturing_grid, report):
    halo = [float(v) for v in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    if min(halo) < HALO:
        report.fail("macros", f"MACRO_PLACE_HALO {halo} is under {HALO} um")
    grid = round(manufacturing_grid * design["dbu"])
    macros = {n: c for n, c in design["components"].items() if masters.get(c["master"], {}).get("class") == "BLOCK"}
    large = {n: c for n, c in macros.items() if c["master"] == LARGE}
    small = {n: c for n, c in macros.items() if c["master"] == SMALL}
    if len(large) != 8 or len(small) != 4:
        report.fail("macros", f"{len(large)} strips and {len(small)} pair or staging macros, expected 8 and 4")
    boxes = {}
    for name, component in macros.items():
        if not component["placed"]:
            report.fail("macros", f"{name} is not placed")
            continue
        if component["raw_x"] % grid or component["raw_y"] % grid:
            report.fail("macros", f"{name} is off the manufacturing grid")
        boxes[name] = box_of(component, masters)
        if component["halo"] is not None and min(component["halo"]) < HALO:
            report.fail("macros", f"{name} has a halo under {HALO} um")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            grown = tuple(v + d for v, d in zip(boxes[first], (-HALO, -HALO, HALO, HALO)))
            if overlaps(grown, boxes[second]) and overlaps(boxes[first], boxes[second]):
                report.fail("macros", f"{first} overlaps {second}")
    # Cells stay out of every halo
    halo_boxes = [tuple(v + d for v, d in zip(box, (-HALO, -HALO, HALO, HALO))) for box in boxes.values()]
    for name, component in design["components"].items():
        if name in macros or not component["placed"] or FILL.match(component["master"]):
            continue
        box = box_of(component, masters)
        shrunk = (box[0] + 1e-3, box[1] + 1e-3, box[2] - 1e-3, box[3] - 1e-3)
        if any(overlaps(shrunk, h) for h in halo_boxes):
            report.fail("halos", f"{name} lies in a macro halo")

    # Upright pairs
    rows = defaultdict(list)
    for name in small:
        if name in boxes:
            rows[round(boxes[name][1], 3)].append(name)
    for row in rows.values():
        if len(row) != 2:
            report.fail("pairs", f"{row} is not a facing pair")
            continue
        left, right = sorted(row, key=lambda n: boxes[n][0])
        if ORIENT_NAMES[small[left]["orient"]] != "R90" or ORIENT_NAMES[small[right]["orient"]] != "R270":
            report.fail("pairs", f"{left} and {right} are {ORIENT_NAMES[small[left]['orient']]} and "
                        f"{ORIENT_NAMES[small[right]['orient']]}, expected R90 west of R270")
        channel = boxes[right][0] - boxes[left][2]
        report.note(f"channel {left} / {right}: {channel:.2f} um")
        if channel < CHANNEL:
            report.fail("pairs", f"channel between {left} and {right} is {channel:.2f} um, under {CHANNEL:.0f}")
        for mouth in ((boxes[left][2], boxes[left][3], boxes[right][0], boxes[left][3] + MOUTH),
                      (boxes[left][2], boxes[left][1] - MOUTH, boxes[right][0], boxes[left][1])):
            for name, box in boxes.items():
                if overlaps(mouth, box):
                    report.fail("pairs", f"channel of {left} and {right} is shut by {name}")

    # Strip columns
    columns = defaultdict(list)
    for name in large:
        if name in boxes:
            columns[round(boxes[name][0])].append(name)
    if len(columns) != 2 or any(len(v) != 4 for v in columns.values()):
        report.fail("strips", f"strips stand in columns of {[len(v) for v in columns.values()]}, expected two of four")
        return
    west_x, east_x = sorted(columns)
    west = sorted(columns[west_x], key=lambda n: boxes[n][1])
    east = sorted(columns[east_x], key=lambda n: boxes[n][1])
    street = boxes[east[0]][0] - boxes[west[0]][2]
    report.note(f"street {street:.2f} um")
    if street < STREET:
        report.fail("strips", f"street {street:.2f} um, under {STREET:.0f}")
    if boxes[east[0]][0] < notch[0]:
        report.fail("strips", "the east strip column is not under the notch")
    corridor = notch[1] - max(boxes[n][3] for n in east)
    report.note(f"corridor {corridor:.2f} um")
    if corridor < CORRIDOR:
        report.fail("strips", f"corridor under the notch {corridor:.2f} um, under {CORRIDOR:.0f}")
    west_corridor = (notch[0] - CORRIDOR, max(boxes[n][3] for n in east), notch[0], design["die"][3])
    for name, box in boxes.items():
        if overlaps(box, west_corridor):
            report.fail("strips", f"{name} stands in the corridor along the notch's west edge")
    street_box = (boxes[west[0]][2], design["die"][1], boxes[east[0]][0], design["die"][3])
    for column, opens in ((west, ("east", "west")), (east, ("west",))):
        for lower, upper in ((column[0], column[1]), (column[2], column[3])):
            if ORIENT_NAMES[large[lower]["orient"]] != "MX" or ORIENT_NAMES[large[upper]["orient"]] != "R0":
                report.fail("strips", f"{lower} and {upper} are {ORIENT_NAMES[large[lower]['orient']]} and "
                            f"{ORIENT_NAMES[large[upper]['orient']]}, expected MX below R0 so that their pins face")
            channel = boxes[upper][1] - boxes[lower][3]
            report.note(f"channel {lower} / {upper}: {channel:.2f} um")
            if channel < CHANNEL:
                report.fail("strips", f"channel between {lower} and {upper} is {channel:.2f} um, under {CHANNEL:.0f}")
            for side in opens:
                if side == "east":
                    mouth = (boxes[lower][2], boxes[lower][3], boxes[lower][2] + STREET, boxes[upper][1])
                else:
                    mouth = (boxes[lower][0] - MOUTH, boxes[lower][3], boxes[lower][0], boxes[upper][1])
                for name, box in boxes.items():
                    if overlaps(mouth, box):
                        report.fail("strips", f"channel of {lower} and {upper} is shut {side}ward by {name}")
        for name in column:
            if overlaps(boxes[name], street_box):
                report.fail("strips", f"{name} stands in the street")


def check_return(design, masters, report):
    ports = ["return_valid"] + [f"return_data[{bit}]" for bit in range(RETURN_DATA_BITS)]
    flops = defaultdict(list)
    for name, component in design["components"].items():
        match = RETURN_FLOP.fullmatch(name)
        if not match or "CLK" not in masters.get(component["master"], {}).get("pins", {}):
            continue
        kind, bit = match.groups()
        if kind == "valid" and bit is None:
            flops["return_valid"].append(name)
        elif kind == "data" and bit is not None and int(bit) < RETURN_DATA_BITS:
            flops[f"return_data[{bit}]"].append(name)

    missing = [p for p in ports if not flops[p]]
    if missing:
        shown = ", ".join(missing[:4]) + (", ..." if len(missing) > 4 else "")
        report.fail("return", f"{len(missing)} of {len(ports)} return register flops missing ({shown})")
    worst = None
    for port in ports:
        if len(flops[port]) > 1:
            report.fail("return", f"{port} has {len(flops[port])} register flops: {', '.join(sorted(flops[port]))}")
        shapes = design["pins"].get(port, {}).get("shapes", [])
        if flops[port] and not shapes:
            report.fail("return", f"port {port} has no pin shape")
            continue
        for name in flops[port]:
            component = design["components"][name]
            if not component["placed"]:
                report.fail("return", f"{name} is not placed")
                continue
            box = box_of(component, masters)
            _, px0, py0, px1, py1 = shapes[0]
            distance = abs((box[0] + box[2]) / 2 - (px0 + px1) / 2) + abs((box[1] + box[3]) / 2 - (py0 + py1) / 2)
            if worst is None or distance > worst[0]:
                worst = (distance, name, port)
            if distance > RETURN_REACH:
                report.fail("return", f"{name} stands {distance:.2f} um from pin {port}, over {RETURN_REACH:.0f}")
    if worst is not None:
        report.note(f"return register: worst {worst[0]:.2f} um, {worst[1]} to pin {worst[2]}")


def check_layers(design, settings, report):
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if settings.get(key) not in SIGNAL_LAYERS:
            report.fail("layers", f"{key} is {settings.get(key)}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    wrong = sorted({layer for _, layer, *_ in design["net_wires"] if layer not in SIGNAL_LAYERS})
    if wrong:
        report.fail("layers", f"signal wires on {', '.join(wrong)}")


def check_chains(design, masters, chain_path, report):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if design["pins"].get(pin) is not None and pin in ports_in:
                    return ("PIN", pin)
                continue
            master = masters.get(components[inst]["master"]) if inst in components else None
            if master and master["pins"].get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None or source[0] == "PIN":
                return None
            master = components[source[0]]["master"]
            match = re.search(r"u_group_mux_(\d)", source[0])
            if master.startswith("sg13g2_mux2") and match:
                return int(match.group(1))
            if master.startswith("sg13g2_mux2"):
                inputs = [pin_net.get((source[0], p)) for p in ("A0", "A1")]
                if any(driver(n) == ("PIN", "reg_clk") for n in inputs if n):
                    return 3
                return None
            next_pin = "CLK" if "lgcp" in master else "A"
            net = pin_net.get((source[0], next_pin))
        return None

    # Repair may buffer a scan wire, split its loads or put in inverter pairs;
    # buffer and inverter trees are followed, and inversions counted
    def scan_loads(net, port_out):
        found, reaches_out, pending, seen = [], False, [(net, 0)], set()
        while pending:
            current, inversions = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    reaches_out |= pin == port_out
                    continue
                if inst not in components:
                    continue
                master = components[inst]["master"]
                if pin == "SCD":
                    found.append(inst)
                    inverted[inst] = inversions % 2
                elif pin == "A" and re.match(r"sg13g2_(buf|clkbuf|dlygate)", master):
                    pending.append((pin_net.get((inst, "X")), inversions))
                elif pin == "A" and re.match(r"sg13g2_(inv|clkinv)", master):
                    pending.append((pin_net.get((inst, "Y")), inversions + 1))
        return found, reaches_out

    inverted = {}

    ports_in = {name for name in design["pins"]}
    groups = {}
    try:
        with open(chain_path) as handle:
            for line in handle:
                match = re.match(r"chain (\d+) group (\d+)", line)
                if match:
                    groups[int(match.group(1))] = int(match.group(2))
    except OSError as error:
        report.fail("chains", f"chain file unreadable: {error}")
        return

    lengths = {}
    per_group = defaultdict(int)
    for chain in range(CHAINS):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = next((n for n, c in nets.items() if ("PIN", port_in) in c), None)
        if net is None:
            report.fail("chains", f"chain {chain} has no scan_in net")
            continue
        order, seen, complete = [], set(), False
        while True:
            loads, reaches_out = scan_loads(net, port_out)
            if reaches_out and not loads and order:
                complete = True
                break
            if len(loads) != 1 or reaches_out:
                report.fail("chains", f"chain {chain} forks or breaks at net {net} ({len(loads)} scan loads)")
                break
            inst = loads[0]
            if inst in seen:
                report.fail("chains", f"chain {chain} loops at {inst}")
                break
            seen.add(inst)
            order.append(inst)
            net = pin_net.get((inst, "Q"))
        if not complete:
            report.fail("chains", f"chain {chain} does not reach {port_out}")
            continue
        lengths[chain] = len(order)
        flips = sum(inverted.get(inst, 0) for inst in order)
        if flips:
            report.note(f"chain {chain}: {flips} inverted scan inputs")
        claimed = groups.get(chain)
        roots = {clock_root(inst) for inst in order}
        if roots != {claimed}:
            report.fail("chains", f"chain {chain} claims group {claimed} but its flops hang on groups {sorted(roots, key=str)}")
        per_group[claimed] += 1
        last = order[-1]
        data_source = driver(pin_net.get((last, "D")))
        if "first_stage" in last or (data_source is not None and data_source[0] == "PIN"):
            report.fail("chains", f"chain {chain} ends on synchronizer first stage {last}")
        for port in (port_in, port_out):
            shapes = design["pins"].get(port, {}).get("shapes", [])
            if not shapes or abs(shapes[0][4] - design["die"][3]) > 1e-3:
                report.fail("chains", f"{port} is not a north pin")
    if sorted(per_group.values()) != [CHAINS_PER_GROUP] * (CHAINS // CHAINS_PER_GROUP) or len(per_group) != CHAINS // CHAINS_PER_GROUP:
        report.fail("chains", f"chains per group {dict(per_group)}, expected {CHAINS_PER_GROUP} in each of four")
    if len(lengths) == CHAINS:
        shortest, longest = min(lengths.values()), max(lengths.values())
        report.note(f"chains: {CHAINS}, {shortest} to {longest} flops")
        if longest > shortest * (1 + CHAIN_SPREAD):
            report.fail("chains", f"lengths {shortest} to {longest} differ by over {CHAIN_SPREAD:.0%}")
    else:
        report.fail("chains", f"{len(lengths)} whole chains, expected {CHAINS}")
    flops = [n for n, c in components.items() if c["master"].startswith("sg13g2_sdf")]
    stitched = sum(lengths.values())
    report.note(f"scan flops {len(flops)}, on chains {stitched}")
    if stitched != len(flops):
        report.fail("chains", f"{len(flops) - stitched} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a Kiowa-DBF layout in DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", help="chain list written by the stitching hook")
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed")
    args = parser.parse_args()

    report = Report()
    try:
        masters, manufacturing_grid = read_lef(args.lef)
        design = read_def(args.def_path)
        settings = read_config(args.config)
        missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
        if missing:
            report.fail("inputs", f"no LEF for {', '.join(missing)}")
        if manufacturing_grid is None:
            report.fail("inputs", "no MANUFACTURINGGRID in the LEFs")
            manufacturing_grid = 0.005
        notch = check_outline(design, report)
        check_notch(design, masters, notch, report)
        check_utilization(design, masters, notch, settings, report, args.stage)
        check_pins(design, notch, report)
        check_macros(design, masters, notch, settings, manufacturing_grid, report)
        check_layers(design, settings, report)
        if args.stage == "placed":
            check_return(design, masters, report)
            if not args.chains:
                report.fail("chains", "no chain file given")
            else:
                check_chains(design, masters, args.chains, report)
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        report.fail("inputs", f"{type(error).__name__}: {error}")

    for line in report.lines:
        print(line)
    for line in report.failures[:200]:
        print(line)
    if len(report.failures) > 200:
        print(f"... {len(report.failures) - 200} more failures")
    print(f"floorplan check: {'FAILED' if report.failures else 'passed'} ({len(report.failures)} failures)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
