#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# Hold repair names each buffer it inserts hold<N>, and the timing ECO its delay cells eco_hold<N>.
# The masters are listed in the report.
HOLD_NAME = re.compile(r"^(eco_)?hold\d+$")
NOT_CELL_AREA = re.compile(r"^sg13g2_(fill|decap|antenna)")
LIMIT_PCT = 8.0


def read_sizes(paths):
    sizes = {}
    macro_classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    macro_classes[macro] = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
                elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes, macro_classes


def read_components(path):
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                return components
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise ValueError(f"component line not understood: {line.strip()}")
                components.append((words[1].replace("\\", ""), words[2]))
    raise ValueError("no COMPONENTS section ending in END COMPONENTS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", help="file to write the hold buffers to")
    args = parser.parse_args()

    try:
        sizes, macro_classes = read_sizes(args.lef)
        components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"HOLD BUFFER AREA FAIL: {error}")
        return 1

    cell_area = 0.0
    hold_area = 0.0
    hold_masters = Counter()
    unknown = set()
    hold_names = []
    for name, master in components:
        if master not in sizes:
            unknown.add(master)
            continue
        if macro_classes.get(master) != "CORE" or NOT_CELL_AREA.match(master):
            continue
        cell_area += sizes[master]
        if HOLD_NAME.match(name):
            hold_area += sizes[master]
            hold_masters[master] += 1
            hold_names.append(f"{name} {master}")

    if unknown:
        print(f"HOLD BUFFER AREA FAIL: no LEF size for {', '.join(sorted(unknown))}")
        return 1
    if cell_area <= 0.0:
        print("HOLD BUFFER AREA FAIL: no standard cells found")
        return 1

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(hold_names) + "\n")

    # A final database always has some; none found means the naming has changed, not that hold is free
    if not hold_masters:
        print("HOLD BUFFER AREA FAIL: no instance named hold<N> or eco_hold<N>, so hold buffers cannot be told apart")
        return 1

    share = 100.0 * hold_area / cell_area
    masters = ", ".join(f"{count} {master}" for master, count in hold_masters.most_common()) or "none"
    print(f"hold buffers (named hold<N> or eco_hold<N>): {sum(hold_masters.values())}, {hold_area:.1f} um2 ({masters})")
    print(f"cell area without fill, decap and antenna cells: {cell_area:.1f} um2")
    verdict = "PASS" if share < LIMIT_PCT else "FAIL"
    print(f"HOLD BUFFER AREA {verdict}: {share:.2f}% of cell area, limit {LIMIT_PCT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
