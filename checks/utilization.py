# ==============================================================================
# utilization.py
# Partition utilization and aspect, top channel widths
# ==============================================================================

import argparse
import re
import sys

# Cells that may stand in a top channel: repeaters, delay cells, the rx_clk
# scan muxes of the west channel, and physical cells
CHANNEL_CELLS = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate|antennanp|fill|decap|tiehi|tielo)")
WEST_MUX      = re.compile(r"^u_rx_clock_mux\d+\.u_mux$")

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def statements(lines):
    """DEF statements of a section, each up to its semicolon"""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise ValueError("section ends inside a statement")


def read_def(path):
    design = {"rows": [], "components": [], "blockages": []}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "BLOCKAGES") and section is None:
                section = words[0]
                body = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "COMPONENTS":
                    for statement in statements(body):
                        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                        if not match:
                            if "UNPLACED" in statement:
                                fail(f"unplaced component: {statement}")
                                continue
                            raise ValueError(f"unread component: {statement}")
                        name, master, _, x, y, orient = match.groups()
                        design["components"].append((name, master, int(x), int(y), orient))
                else:
                    for statement in statements(body):
                        match = re.match(r"- PLACEMENT( \+ SOFT)?( \+ PARTIAL [0-9.]+)? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                        if match:
                            soft = match.group(1) is not None or match.group(2) is not None
                            design["blockages"].append((soft, *[int(v) for v in match.groups()[2:]]))
                section = None
            elif section is not None:
                body.append(line)
    for key in ("dbu", "die"):
        if key not in design:
            raise ValueError(f"{path}: no {key}")
    return design


def core_box(design):
    boxes = []
    for words in design["rows"]:
        # ROW name site x y orient DO nx BY ny STEP sx sy ;
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        boxes.append((x, y, x + count * step, y))
    if not boxes:
        raise ValueError("no rows")
    return boxes


def outline(design, macros, name, master, x, y, orient):
    width, height = macros[master]["size"]
    dbu = design["dbu"]
    width, height = round(width * dbu), round(height * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------
def partition(options, design, macros):
    dbu = design["dbu"]
    rows = core_box(design)
    ys = sorted({box[1] for box in rows})
    row_height = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else None
    if not row_height:
        raise ValueError("row height not found")
    # Rows under the SRAMs are removed, so the core is the box of the rows
    # and the SRAM outlines together
    boxes = [(b[0], b[1], b[2], b[3] + row_height) for b in rows]
    for name, master, x, y, orient in design["components"]:
        if macros.get(master, {}).get("class", "").startswith("BLOCK"):
            boxes.append(outline(design, macros, name, master, x, y, orient))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    core_area = core_width * core_height

    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    spacers = 0
    for name, master, x, y, orient in design["components"]:
        if master not in macros or macros[master]["size"] is None:
            raise ValueError(f"no LEF size for {master}")
        kind = macros[master]["class"]
        width, height = macros[master]["size"]
        if kind.startswith("BLOCK"):
            macro_area += width * height
        elif kind == "CORE SPACER":
            spacers += 1
        else:
            cell_area += width * height
            cells += 1

    utilization = 100.0 * (cell_area + macro_area) / core_area
    aspect = core_width / core_height
    print(f"RESULT core {core_width:.2f} x {core_height:.2f} um, {core_area:.0f} um2")
    print(f"RESULT cells {cells} ({cell_area:.0f} um2), SRAMs {macro_area:.0f} um2, "
          f"fill and decap {spacers} left out")
    print(f"RESULT utilization {utilization:.2f}% (limit {options.utilization:.0f} +- {options.utilization_tolerance:.1f}), "
          f"aspect {aspect:.3f} (limit {options.aspect:.2f} +- {options.aspect_tolerance:.2f})")
    if abs(utilization - options.utilization) > options.utilization_tolerance:
        fail(f"utilization {utilization:.2f}% is outside {options.utilization} +- {options.utilization_tolerance}")
    if abs(aspect - options.aspect) > options.aspect_tolerance:
        fail(f"aspect ratio {aspect:.3f} is outside {options.aspect} +- {options.aspect_tolerance}")


# ------------------------------------------------------------------------------
# Top channels
# ------------------------------------------------------------------------------
def top(options, design, macros):
    dbu = design["dbu"]
    die = design["die"]
    blocks = {}
    for name, master, x, y, orient in design["components"]:
        if name in options.instances:
            blocks[name] = outline(design, macros, name, master, x, y, orient)
    missing = [name for name in options.instances if name not in blocks]
    if missing:
        raise ValueError(f"partitions not in the DEF: {' '.join(missing)}")
    stack = sorted(blocks.items(), key=lambda item: item[1][1])

    # Gaps between outlines and to the die edge
    channels = []
    channels.append(("south", (stack[0][1][0], die[1], stack[0][1][2], stack[0][1][1])))
    for (lower, low_box), (upper, up_box) in zip(stack, stack[1:]):
        channels.append((f"{lower}-{upper}", (low_box[0], low_box[3], low_box[2], up_box[1])))
    channels.append(("north", (stack[-1][1][0], stack[-1][1][3], stack[-1][1][2], die[3])))
    west_edge = min(box[0] for _, box in stack)
    east_edge = max(box[2] for _, box in stack)
    channels.append(("west", (die[0], stack[0][1][1], west_edge, stack[-1][1][3])))

    # The east channel ends where placement of logic starts, at the east side
    # of the soft blockage along the stack
    east = [b for b in design["blockages"] if b[0] and b[1] == east_edge and b[4] - b[2] > 0.5 * (stack[-1][1][3] - stack[0][1][1])]
    if len(east) != 1:
        fail(f"east channel: {len(east)} soft blockages start at the stack's east edge")
    else:
        channels.append(("east", (east_edge, east[0][2], east[0][3], east[0][4])))

    for name, box in channels:
        vertical = name in ("west", "east")
        width = ((box[2] - box[0]) if vertical else (box[3] - box[1])) / dbu
        print(f"RESULT channel {name:<16} {width:7.2f} um")
        if width > options.channel + 1e-9:
            fail(f"channel {name} is {width:.2f} um, over {options.channel} um")
        if width < 0:
            fail(f"channel {name}: outlines overlap")

    # What stands in the channels
    others = {}
    for name, master, x, y, orient in design["components"]:
        if name in blocks or master not in macros or macros[master]["size"] is None:
            continue
        box = outline(design, macros, name, master, x, y, orient)
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for channel, area in channels:
            if area[0] <= cx <= area[2] and area[1] <= cy <= area[3]:
                plain = CHANNEL_CELLS.match(master) or (channel == "west" and WEST_MUX.match(name))
                if not plain:
                    others.setdefault(channel, []).append(f"{name} ({master})")
    for channel, names in others.items():
        fail(f"channel {channel} holds {len(names)} cells that are not repeaters: {' '.join(names[:8])}")
    if not others:
        print("RESULT every cell in the channels is a repeater, a delay cell, an rx_clk scan mux or a physical cell")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--utilization-tolerance", type=float, default=2.0)
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--aspect-tolerance", type=float, default=0.03)
    parser.add_argument("--channel", type=float, default=25.0)
    parser.add_argument("--instances", nargs="*", default=[])
    options = parser.parse_args()

    try:
        macros = read_lefs(options.lef)
        design = read_def(options.def_file)
        if options.level == "partition":
            partition(options, design, macros)
        else:
            top(options, design, macros)
    except (ValueError, KeyError, OSError) as error:
        fail(f"{options.def_file}: {error}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
