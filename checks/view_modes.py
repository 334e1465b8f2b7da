# ==============================================================================
# view_modes.py
# Merged timing view against the views of each mode
# ==============================================================================

# A merged view must hold every arc of every mode view, and each table must
# lie on the safe side of the worst mode: late delays, setup, hold and
# recovery at least the largest, early delays at most the smallest. A value
# more than the margin beyond the worst mode is reported as pessimism and
# fails as well. Any Liberty text that is not understood stops the check.
#
# A clock pin holds one minimum_period for all the clocks that the top runs
# on it, so that figure is judged by the verdict it gives. In each mode the
# merged view must pass or fail the pin's period exactly as the mode's own
# view does, with the period read from the mode's constraints.

import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    \s*(?:
      (?P<comment>/\*.*?\*/)
    | (?P<group>\w+)\s*\((?P<group_args>[^()]*)\)\s*\{
    | (?P<close>\})
    | (?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;"\n]*?)\s*;
    | (?P<complex>\w+)\s*\((?P<complex_args>(?:"[^"]*"|[^;"()])*)\)\s*;
    )""", re.S | re.X)

DELAY_TABLES      = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
LARGER_IS_SAFE    = re.compile(r"^(setup|hold|recovery|removal|minimum_period|min_pulse_width|"
                               r"non_seq_setup|non_seq_hold|max_clock_tree_path)")
SMALLER_IS_SAFE   = re.compile(r"^min_clock_tree_path$")


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.complex = {}
        self.children = []


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def parse(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " \n")
    root = Group("file", path)
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            position += len(text[position:position + 200]) - len(text[position:position + 200].lstrip())
            line = text.count("\n", 0, position) + 1
            sys.exit(f"view_modes: {path}:{line}: not understood: {text[position:].strip().splitlines()[0][:60]!r}")
        position = match.end()
        if match.group("group"):
            group = Group(match.group("group"), match.group("group_args").strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                sys.exit(f"view_modes: {path}: unbalanced braces")
            stack.pop()
        elif match.group("simple"):
            stack[-1].attributes[match.group("simple")] = match.group("value").strip('"')
        elif match.group("complex"):
            stack[-1].complex[match.group("complex")] = match.group("complex_args")
    if len(stack) != 1:
        sys.exit(f"view_modes: {path}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]


def templates(library):
    found = {}
    for group in library.children:
        if group.kind.endswith("_template"):
            found[group.name] = group
    return found


def table(group, known, where):
    """(index_1, index_2, values) of a table group, indices from the group or its template"""
    if "values" not in group.complex:
        sys.exit(f"view_modes: {where}: {group.kind} has no values")
    values = numbers(group.complex["values"])
    template = known.get(group.name)
    indices = []
    for key in ("index_1", "index_2"):
        if key in group.complex:
            indices.append(numbers(group.complex[key])[0])
        elif template is not None and key in template.complex:
            indices.append(numbers(template.complex[key])[0])
    if group.name != "scalar" and template is None and not indices:
        sys.exit(f"view_modes: {where}: template {group.name} not found")
    rows = len(values)
    columns = len(values[0]) if values else 0
    if len(indices) == 2 and (len(indices[0]) != rows or len(indices[1]) != columns):
        sys.exit(f"view_modes: {where}: {group.kind} of {rows} x {columns} against its indices")
    if len(indices) == 1 and not (rows == 1 and len(indices[0]) == columns):
        sys.exit(f"view_modes: {where}: {group.kind} of {rows} x {columns} against its index")
    return indices, values


def arcs(path):
    """{(pin, related pin, timing type, early or late): {table kind: table}} of the one cell"""
    root = parse(path)
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        sys.exit(f"view_modes: {path}: {len(libraries)} libraries")
    known = templates(libraries[0])
    cells = [group for group in libraries[0].children if group.kind == "cell"]
    if len(cells) != 1:
        sys.exit(f"view_modes: {path}: {len(cells)} cells, one expected")
    found = {}
    pins = []
    for group in cells[0].children:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(child for child in group.children if child.kind == "pin")
    for pin in pins:
        for timing in (child for child in pin.children if child.kind == "timing"):
            side = "early" if "sdf_cond" in timing.attributes else "late"
            # A clock pin that reaches sinks on both edges has a clock tree
            # path of each sense
            key = (pin.name, timing.attributes.get("related_pin", "-"),
                   timing.attributes.get("timing_type", "combinational"), side,
                   timing.attributes.get("timing_sense", "-"))
            if key in found:
                sys.exit(f"view_modes: {path}: arc {' '.join(key)} stands twice")
            tables = {}
            for child in timing.children:
                if child.kind in DELAY_TABLES + CONSTRAINT_TABLES:
                    tables[child.kind] = table(child, known, f"{path} {' '.join(key)}")
                else:
                    sys.exit(f"view_modes: {path}: arc {' '.join(key)} holds an unknown group {child.kind}")
            if not tables:
                sys.exit(f"view_modes: {path}: arc {' '.join(key)} has no table")
            found[key] = tables
    if not found:
        sys.exit(f"view_modes: {path}: no timing arcs")
    return found


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def clock_periods(path):
    """{port: shortest period of the clocks created on it} of one SDC file"""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    periods = {}
    for line in text.splitlines():
        if not re.match(r"\s*create_clock\b", line):
            continue
        period = re.search(r"-period\s+([\d.]+)", line)
        ports = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]", line)
        if not period or not ports:
            sys.exit(f"view_modes: {path}: clock not understood: {line.strip()[:80]!r}")
        for port in (ports.group(1) or ports.group(2)).split():
            periods[port] = min(float(period.group(1)), periods.get(port, float("inf")))
    if not periods:
        sys.exit(f"view_modes: {path}: no clock on a port")
    return periods


def locate(index, value):
    """Segment and fraction for linear interpolation, extended beyond the ends"""
    if len(index) == 1:
        return 0, 0.0
    for segment in range(len(index) - 1):
        if value <= index[segment + 1] or segment == len(index) - 2:
            low, high = index[segment], index[segment + 1]
            return segment, (value - low) / (high - low)


def lookup(entry, point):
    indices, values = entry
    if not indices:
        return values[0][0]
    if len(indices) == 1:
        segment, fraction = locate(indices[0], point[0])
        row = values[0]
        return row[segment] + fraction * (row[min(segment + 1, len(row) - 1)] - row[segment])
    row_segment, row_fraction = locate(indices[0], point[0])
    column_segment, column_fraction = locate(indices[1], point[1])
    rows = (row_segment, min(row_segment + 1, len(values) - 1))
    columns = (column_segment, min(column_segment + 1, len(values[0]) - 1))
    low = values[rows[0]][columns[0]] + column_fraction * (values[rows[0]][columns[1]] - values[rows[0]][columns[0]])
    high = values[rows[1]][columns[0]] + column_fraction * (values[rows[1]][columns[1]] - values[rows[1]][columns[0]])
    return low + row_fraction * (high - low)


def points(entry):
    indices, values = entry
    if not indices:
        yield (), values[0][0]
    elif len(indices) == 1:
        for column, x in enumerate(indices[0]):
            yield (x,), values[0][column]
    else:
        for row, x in enumerate(indices[0]):
            for column, y in enumerate(indices[1]):
                yield (x, y), values[row][column]


def safe_side(key, kind):
    """+1 where a larger value is safe, -1 where a smaller one is"""
    timing_type = key[2]
    if kind in CONSTRAINT_TABLES:
        if SMALLER_IS_SAFE.match(timing_type):
            return -1
        if LARGER_IS_SAFE.match(timing_type):
            return 1
        sys.exit(f"view_modes: arc {' '.join(key)}: no rule for timing type {timing_type}")
    if SMALLER_IS_SAFE.match(timing_type):
        return -1
    return 1 if key[3] == "late" else -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--merged", required=True)
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=LIBERTY")
    parser.add_argument("--sdc", action="append", default=[], metavar="NAME=SDC",
                        help="constraints of a mode, for the clock periods at its pins")
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns allowed on the unsafe side")
    parser.add_argument("--margin", type=float, required=True, help="ns allowed beyond the worst mode")
    parser.add_argument("--pin-margin", action="append", default=[], metavar="PIN=NS",
                        help="a larger margin for the arcs of one pin")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    merged = arcs(options.merged)
    modes = {}
    for item in options.mode:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"view_modes: --mode {item}: NAME=LIBERTY expected")
        modes[name] = arcs(path)
    pin_margins = {}
    for item in options.pin_margin:
        pin, _, figure = item.partition("=")
        try:
            pin_margins[pin] = float(figure)
        except ValueError:
            sys.exit(f"view_modes: --pin-margin {item}: PIN=NS expected")
    periods = {}
    for item in options.sdc:
        name, _, path = item.partition("=")
        if name not in modes or not path:
            sys.exit(f"view_modes: --sdc {item}: NAME=SDC of a given mode expected")
        periods[name] = clock_periods(path)

    lines = []
    failures = 0
    worst_short = {}
    worst_over = {}
    for key in sorted(set().union(*modes.values())):
        owners = [name for name in modes if key in modes[name]]
        if key not in merged:
            lines.append(f"FAIL missing {' '.join(key)} (in {', '.join(owners)})")
            failures += 1
            continue
        if key[2] == "minimum_period":
            for kind, entry in merged[key].items():
                for point, value in points(entry):
                    for name in owners:
                        if kind not in modes[name][key]:
                            continue
                        if key[0] not in periods.get(name, {}):
                            sys.exit(f"view_modes: no clock period of pin {key[0]} in mode {name}; give --sdc {name}=SDC")
                        period = periods[name][key[0]]
                        own = lookup(modes[name][key][kind], point)
                        verdicts = ["passes" if figure <= period else "fails" for figure in (value, own)]
                        label = f"{' '.join(key)} {kind} in {name}"
                        if verdicts[0] != verdicts[1]:
                            lines.append(f"FAIL verdict {label}: merged {value:.4f} {verdicts[0]}, the mode's "
                                         f"{own:.4f} {verdicts[1]}, against the period {period:.3f}")
                            failures += 1
                        else:
                            lines.append(f"verdict {label}: merged {value:.4f} and the mode's {own:.4f} both "
                                         f"{verdicts[0][:-2]} against the period {period:.3f}")
            for name in owners:
                for kind in modes[name][key]:
                    if kind not in merged[key]:
                        lines.append(f"FAIL missing table {kind} of {' '.join(key)} (in {name})")
                        failures += 1
            continue
        for kind, entry in merged[key].items():
            side = safe_side(key, kind)
            for point, value in points(entry):
                others = [lookup(modes[name][key][kind], point) for name in owners if kind in modes[name][key]]
                if not others:
                    continue
                worst = max(others) if side > 0 else min(others)
                short = (worst - value) * side
                over = (value - worst) * side
                label = f"{' '.join(key)} {kind}"
                if short > worst_short.get(label, (float("-inf"),))[0]:
                    worst_short[label] = (short, point, value, worst)
                if over > worst_over.get(label, (float("-inf"),))[0]:
                    worst_over[label] = (over, point, value, worst, pin_margins.get(key[0], options.margin))
        for name in owners:
            for kind in modes[name][key]:
                if kind not in merged[key]:
                    lines.append(f"FAIL missing table {kind} of {' '.join(key)} (in {name})")
                    failures += 1

    for label, (short, point, value, worst) in sorted(worst_short.items()):
        if short > options.tolerance:
            lines.append(f"FAIL optimistic {label}: {value:.4f} against {worst:.4f} at {point}")
            failures += 1
    for label, (over, point, value, worst, margin) in sorted(worst_over.items()):
        if over > margin:
            lines.append(f"FAIL pessimistic {label}: {value:.4f} against {worst:.4f} at {point}")
            failures += 1

    extra = sorted(set(merged) - set().union(*modes.values()))
    for key in extra:
        lines.append(f"only in the merged view: {' '.join(key)}")

    largest_short = max(worst_short.values(), default=(0.0,))[0]
    largest_over = max((entry for label, entry in worst_over.items()
                        if not any(label.startswith(pin + " ") for pin in pin_margins)), default=(0.0,))[0]
    largest_pin = {pin: max((entry[0] for label, entry in worst_over.items() if label.startswith(pin + " ")),
                            default=0.0) for pin in pin_margins}
    compared = sum(1 for key in merged if any(key in arcs_of for arcs_of in modes.values()))
    summary = (f"view modes {'PASS' if not failures else 'FAIL'} {os.path.basename(options.merged)}: "
               f"{compared} arcs compared with "
               f"{', '.join(modes)}, {len(extra)} only in the merged view, {failures} failures; "
               f"largest shortfall {largest_short * 1000:.1f} ps (tolerance {options.tolerance * 1000:.1f}), "
               f"largest excess {largest_over * 1000:.1f} ps (margin {options.margin * 1000:.1f})"
               + "".join(f", {pin} {largest_pin[pin] * 1000:.1f} ps (margin {pin_margins[pin] * 1000:.1f})"
                         for pin in sorted(pin_margins)))
    with open(options.report, "w") as handle:
        handle.write(f"merged {options.merged}\n")
        for item in options.mode:
            handle.write(f"mode   {item}\n")
        for item in options.sdc:
            handle.write(f"sdc    {item}\n")
        handle.write("\n".join(lines + [summary]) + "\n")
    for line in lines:
        if line.startswith("FAIL"):
            print(line)
    print(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
