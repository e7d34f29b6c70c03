"""Cells, logic cells (buffers and ties aside), flops, area and macros of each unit of a flat netlist."""
import collections
import re
import sys

netlist = sys.argv[1]
libraries = sys.argv[2:]

# LIBRARIES
area = {}
outputs = collections.defaultdict(set)
for library in libraries:
    cell = None
    pin = None
    for line in open(library):
        found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            pin = None
            continue
        found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r"\s*direction\s*:\s*\"?output", line)
        if found and cell and pin:
            outputs[cell].add(pin)
            continue
        found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if found and cell and cell not in area:
            area[cell] = float(found.group(1))

# NETLIST
instance = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.S)
net_name = re.compile(r"\d+'[bhdo][0-9a-fA-FxXzZ_]+|\\(\S+)|([A-Za-z_][\w$]*(?:\s*\[\d+\])?)")

text = open(netlist).read()
cells = []
driver = {}
loads = collections.defaultdict(list)
for master, name, body in instance.findall(text):
    index = len(cells)
    pins_in = []
    pins_out = []
    for pin, expression in connection.findall(body):
        for found in net_name.finditer(expression):
            net = found.group(1) or found.group(2)
            if not net:
                continue
            net = re.sub(r"\s+", "", net)
            if pin in outputs[master]:
                pins_out.append(net)
                driver[net] = index
            else:
                pins_in.append(net)
                loads[net].append(index)
    cells.append((master, name.lstrip("\\"), pins_in, pins_out))

# Every cell line must have been read, and every cell found in the libraries.
lines = len(re.findall(r"^\s*(?:sg13g2_|RM_IHPSG13_)\w+\s", text, re.M))
if lines != len(cells):
    sys.exit(f"read {len(cells)} cells of {lines} cell lines")
missing = sorted({master for master, name, pins_in, pins_out in cells if master not in area or not outputs[master]})
if missing:
    sys.exit("not in the libraries: " + " ".join(missing))


def scope(path):
    parts = re.split(r"[./]", path)
    return ".".join(parts[:-1]) if len(parts) > 1 else None


# UNIT OF EACH CELL
# A flat netlist names only the registers, macros and kept cells after their unit. Every other
# cell takes the unit of the nearest named cells among its loads, else among its drivers, and the
# unit with the most votes wins at the first level that has any.
unit = [None] * len(cells)
how = [None] * len(cells)
for index, (master, name, pins_in, pins_out) in enumerate(cells):
    if not name.startswith("_"):
        unit[index] = scope(name) or "top"
        how[index] = "instance name"


def spread(label, neighbours):
    frontier = [index for index in range(len(cells)) if unit[index]]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for index in frontier:
            for other in neighbours(index):
                if unit[other] is None:
                    votes[other][unit[index]] += 1
        frontier = []
        for other, counter in votes.items():
            unit[other] = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
            how[other] = label
            frontier.append(other)


spread("loads", lambda index: [driver[net] for net in cells[index][2] if net in driver])
spread("drivers", lambda index: [other for net in cells[index][3] for other in loads[net]])
for index in range(len(cells)):
    if unit[index] is None:
        unit[index] = "top"
        how[index] = "none"

# COUNTS
rows = {}
for index, (master, name, pins_in, pins_out) in enumerate(cells):
    row = rows.setdefault(unit[index], [0, 0, 0, 0.0, 0])
    if master.startswith("RM_IHPSG13"):
        row[4] += 1
        continue
    row[0] += 1
    if not re.match(r"sg13g2_(buf|tie)", master):
        row[1] += 1
    if re.match(r"sg13g2_(s?df|dl[hl])", master):
        row[2] += 1
    row[3] += area.get(master, 0.0)

print(f"{'unit':<36}{'cells':>9}{'logic':>9}{'flops':>9}{'area_um2':>13}{'macros':>8}")
total = [0, 0, 0, 0.0, 0]
for name in sorted(rows):
    row = rows[name]
    total = [a + b for a, b in zip(total, row)]
    print(f"{name:<36}{row[0]:>9}{row[1]:>9}{row[2]:>9}{row[3]:>13.0f}{row[4]:>8}")
print(f"{'total':<36}{total[0]:>9}{total[1]:>9}{total[2]:>9}{total[3]:>13.0f}{total[4]:>8}")

print()
print("unit taken from")
for label, count in collections.Counter(how).most_common():
    print(f"  {label:<16}{count:>9}")
