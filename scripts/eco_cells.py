"""Lists the cells that an ECO added to a layout, with their centres, for scripts/layout_picture.py.

python3 scripts/eco_cells.py DEF PREFIX... > FILE writes "name x_um y_um" for each component
of DEF whose name starts with one of the prefixes. It fails if none is found."""
import re
import sys


def main():
    path, prefixes = sys.argv[1], tuple(sys.argv[2:])
    units, found, in_components = None, 0, False
    size = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                words = line.split()
                name = words[1].replace("\\", "")
                if not name.startswith(prefixes):
                    continue
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if not place:
                    raise SystemExit(f"{path}: no place on the line of {name}")
                x, y = int(place.group(1)) / units, int(place.group(2)) / units
                print(f"{name} {x:.2f} {y:.2f}")
                found += 1
    if units is None or found == 0:
        raise SystemExit(f"{path}: no units or no component named {' '.join(prefixes)}")
    print(f"{found} cells", file=sys.stderr)


if __name__ == "__main__":
    main()
