# ==============================================================================
# pin_list.py
# Signal pin places of a layout, as a list
# ==============================================================================

# Reads the PINS section of a DEF and prints one line a signal pin: name,
# layer, centre and size in um. A pin with more than one shape, or without
# a placement, stops the script.

import argparse
import re
import sys


def fail(message):
    print(f"pin_list: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--source", required=True, help="text naming the layout, for the header")
    options = parser.parse_args()

    with open(options.def_path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        fail(f"{options.def_path}: no units or no PINS section")
    dbu = float(units.group(1))

    pins = []
    for entry in section.group(1).split(";\n"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place:
            fail(f"pin {name}: {len(shapes)} shapes, placement {'found' if place else 'missing'}")
        layer, x0, y0, x1, y1 = shapes[0]
        if place.group(4) not in ("N", "S", "FN", "FS"):
            fail(f"pin {name}: orientation {place.group(4)} not read")
        x = int(place.group(2)) + (int(x0) + int(x1)) / 2
        y = int(place.group(3)) + (int(y0) + int(y1)) / 2
        pins.append((name, layer, x / dbu, y / dbu, (int(x1) - int(x0)) / dbu, (int(y1) - int(y0)) / dbu))

    if not pins:
        fail(f"{options.def_path}: no signal pin")
    print(f"# Signal pins of {options.source}, written by flow/scripts/pin_list.py")
    print("# name layer x y width height (um)")
    for pin in pins:
        print("%s %s %.3f %.3f %.3f %.3f" % pin)


if __name__ == "__main__":
    main()
