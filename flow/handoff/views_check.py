# ==============================================================================
# views_check.py
# Completeness and consistency of the hand-off views
# ==============================================================================

import argparse
import csv
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------


class Results:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, passed, what):
        self.lines.append(("PASS " if passed else "FAIL ") + what)
        if not passed:
            self.failures += 1
        return passed

    def info(self, what):
        self.lines.append("INFO " + what)


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\}))', re.S)


def read_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"{path}: unread text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind, arguments, opening, attribute, value, closing = match.groups()
        if opening == "{":
            group = Group(kind, arguments.strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif opening == ";":
            stack[-1].attributes[kind] = arguments.strip()
        elif attribute:
            stack[-1].attributes[attribute] = value.strip().strip('"')
        elif closing:
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    return root


def liberty_pins(cell):
    """{pin: direction} of a cell, bus bits expanded"""
    pins = {}
    for pin in cell.all("pin"):
        pins[pin.name] = pin.attributes.get("direction")
    for bus in cell.all("bus"):
        for pin in bus.all("pin"):
            pins[pin.name] = pin.attributes.get("direction") or bus.attributes.get("direction")
    return pins


def clock_to_output(cell):
    """Mean of every clock-to-output delay table of a cell, in the file's unit"""
    values = []
    pins = cell.all("pin") + [pin for bus in cell.all("bus") for pin in bus.all("pin")]
    for pin in pins:
        for timing in pin.all("timing"):
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall") and "values" in table.attributes:
                    values += [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", table.attributes["values"])]
    return sum(values) / len(values) if values else None


# ------------------------------------------------------------------------------
# LEF, DEF and Verilog
# ------------------------------------------------------------------------------


def read_lef_macro(path, name):
    with open(path) as handle:
        text = re.sub(r"#.*", "", handle.read())
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        return None
    body = match.group(1)
    macro = {"class": None, "size": None, "pins": {}, "obstructions": set()}
    if found := re.search(r"^\s*CLASS\s+(\w+)", body, re.M):
        macro["class"] = found.group(1)
    if found := re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M):
        macro["size"] = (float(found.group(1)), float(found.group(2)))
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        layers = set(re.findall(r"LAYER\s+(\w+)\s*;", re.sub(r"ANTENNA.*", "", pin_body)))
        macro["pins"][pin] = {"direction": direction and direction.group(1), "use": use and use.group(1),
                              "layers": layers, "shapes": len(re.findall(r"^\s*RECT\b", pin_body, re.M))}
    if found := re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
        macro["obstructions"] = set(re.findall(r"LAYER\s+(\w+)\s*;", found.group(1)))
    return macro


def routing_layers(path):
    """Routing layers of a technology LEF, bottom up"""
    with open(path) as handle:
        text = re.sub(r"#.*", "", handle.read())
    return re.findall(r"^\s*LAYER\s+(\w+)\s*$\s*TYPE\s+ROUTING\s*;", text, re.M)


def die_size(path):
    with open(path) as handle:
        text = handle.read(20000)
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = [float(value) / unit for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    return corners[2] - corners[0], corners[3] - corners[1]


def verilog_ports(path, module):
    """{port bit: direction} of a module of a written netlist"""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module {re.escape(module)}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        return None
    ports = {}
    for direction, bits, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if bits:
                high, low = map(int, bits[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def block_instances(path, block):
    with open(path) as handle:
        return re.findall(rf"^\s*{re.escape(block)}\s+(\S+)\s*\(", handle.read(), re.M)


def verilog_masters(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", handle.read(), re.M)) - {"module"}


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------


def read_chains(path):
    """{port: (head, tail, clock, [flops])}"""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            if match := re.fullmatch(r"chain (\d+) (\S+) (\S+) (\S+) (\d+)\n?", line):
                current = int(match.group(1))
                chains[current] = (match.group(2), match.group(3), match.group(4), [], int(match.group(5)))
            elif (match := re.fullmatch(r"  (\S+)( inverted)?\n?", line)) and current is not None:
                chains[current][3].append(match.group(1))
            else:
                raise ValueError(f"{path}:{number}: unread line")
    return chains


# ------------------------------------------------------------------------------
# Checks of a level
# ------------------------------------------------------------------------------


def check_files(results, options, level, manifest):
    folder = os.path.join(options.handoff, level)
    expected = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_scan_chains.txt"]
    expected += [f"{level}.{mode}.sdc" for mode in options.modes]
    expected += [f"{level}_{mode}_{corner}.lib" for mode in options.modes for corner in options.corners]
    expected += [f"{level}_{options.rc[corner]}.spef" for corner in options.corners]
    present = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
    for name in expected:
        path = os.path.join(folder, name)
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        results.check(size > 0, f"{level}: {name} written ({size} bytes)")
        if size:
            manifest.append(path)
    for name in sorted(set(present) - set(expected)):
        results.check(False, f"{level}: {name} is no view of the hand-off")


def check_gds(results, options, level, netlist_masters):
    path = os.path.join(options.handoff, level, f"{level}.gds")
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    results.check(tops == [level], f"{level}: GDS top cell {', '.join(tops)}")
    missing = sorted(name for name in netlist_masters if layout.cell(name) is None or layout.cell(name).is_empty())
    results.check(not missing, f"{level}: GDS holds the layout of every cell of the netlist ({len(netlist_masters)})"
                  + (f", missing or empty: {', '.join(missing[:5])}" if missing else ""))
    empty = {cell.name for cell in layout.each_cell() if cell.is_empty()}
    kit_empty = set()
    for kit in options.kit_gds:
        kit_layout = klayout.db.Layout()
        kit_layout.read(kit)
        kit_empty |= {cell.name for cell in kit_layout.each_cell() if cell.is_empty()}
    results.check(empty <= kit_empty, f"{level}: {len(empty)} empty GDS cells, each empty in the kit's own GDS too"
                  + (f", not so: {', '.join(sorted(empty - kit_empty)[:5])}" if empty - kit_empty else ""))


def check_lef(results, options, level, ports):
    path = os.path.join(options.handoff, level, f"{level}.lef")
    macro = read_lef_macro(path, level)
    if not results.check(macro is not None, f"{level}: LEF has the macro {level}"):
        return
    results.check(macro["class"] == "BLOCK", f"{level}: LEF class {macro['class']}")
    width, height = die_size(os.path.join(options.build, level, "final.def"))
    results.check(macro["size"] is not None and all(abs(a - b) < 1e-3 for a, b in zip(macro["size"], (width, height))),
                  f"{level}: LEF size {macro['size']} against the die {width:.3f} x {height:.3f} um")

    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = sorted(name for name, way in ports.items() if name not in signal or signal[name]["direction"] != directions[way])
    extra = sorted(set(signal) - set(ports))
    results.check(not wrong and not extra, f"{level}: LEF has the {len(ports)} signal pins of the netlist with their directions"
                  + (f"; wrong or missing: {', '.join(wrong[:5])}" if wrong else "")
                  + (f"; not in the netlist: {', '.join(extra[:5])}" if extra else ""))
    unshaped = sorted(name for name, pin in signal.items() if not pin["shapes"])
    results.check(not unshaped, f"{level}: every signal pin has a shape" + (f", not so: {', '.join(unshaped[:5])}" if unshaped else ""))

    supply = options.supply_layers[level]
    for use, name in (("POWER", "VDD"), ("GROUND", "VSS")):
        pin = macro["pins"].get(name)
        results.check(pin is not None and pin["use"] == use and supply in pin["layers"] and pin["shapes"] > 0,
                      f"{level}: supply pin {name}, use {pin and pin['use']}, {pin and pin['shapes']} shapes on "
                      f"{', '.join(sorted(pin['layers'])) if pin else 'no layer'}")

    layers = routing_layers(options.tech_lef)
    top = options.top_layers[level]
    wanted = layers[:layers.index(top) + 1] + ([supply] if supply not in layers[:layers.index(top) + 1] else [])
    missing = [layer for layer in wanted if layer not in macro["obstructions"]]
    results.check(not missing, f"{level}: obstructions on {', '.join(layer for layer in layers if layer in macro['obstructions'])}"
                  f" (routing up to {top}, supply on {supply})" + (f"; missing {', '.join(missing)}" if missing else ""))

    flow_lef = os.path.join(options.build, level, f"{level}.lef")
    if os.path.isfile(flow_lef):
        same = read_lef_macro(flow_lef, level) == macro
        results.check(same, f"{level}: LEF equals the abstract that the flow gave the top ({flow_lef})")


def check_liberty(results, options, level, ports):
    for mode in options.modes:
        speeds = {}
        for corner in options.corners:
            path = os.path.join(options.handoff, level, f"{level}_{mode}_{corner}.lib")
            try:
                library = read_liberty(path).groups[0]
            except (ValueError, IndexError, OSError) as error:
                results.check(False, f"{level}: {os.path.basename(path)} cannot be read: {error}")
                continue
            cells = library.all("cell")
            if not results.check([cell.name for cell in cells] == [level], f"{level}: {os.path.basename(path)} holds the cell {level}"):
                continue
            pins = liberty_pins(cells[0])
            wrong = sorted(name for name, way in ports.items() if pins.get(name) != way)
            results.check(not wrong, f"{level}: {os.path.basename(path)} has the {len(ports)} pins of the netlist"
                          + (f"; wrong or missing: {', '.join(wrong[:5])}" if wrong else ""))
            speeds[corner] = clock_to_output(cells[0])
        if len(speeds) == len(options.corners) and None not in speeds.values():
            ordered = [speeds[corner] for corner in options.corners]
            results.check(all(a > b for a, b in zip(ordered, ordered[1:])),
                          f"{level} {mode}: mean clock-to-output falls from corner to corner, "
                          + ", ".join(f"{corner} {speeds[corner]:.3f}" for corner in options.corners))
        elif len(speeds) == len(options.corners):
            results.check(False, f"{level} {mode}: a view has no clock-to-output arc")


def check_spef(results, options, level):
    bodies = {}
    for corner in options.corners:
        rc = options.rc[corner]
        path = os.path.join(options.handoff, level, f"{level}_{rc}.spef")
        with open(path) as handle:
            text = handle.read()
        design = re.search(r'^\*DESIGN "([^"]*)"', text, re.M)
        unit = re.search(r"^\*C_UNIT (\S+) PF$", text, re.M)
        results.check(design is not None and design.group(1) == level and unit is not None
                      and math.isclose(float(unit.group(1)), options.scale[rc]) and "*D_NET" in text,
                      f"{level}: {rc} SPEF of {design and design.group(1)}, capacitance unit {unit and unit.group(1)} pF, "
                      f"{text.count('*D_NET')} nets")
        bodies[rc] = hashlib.sha256(re.sub(r"^\*C_UNIT .*$", "", text, count=1, flags=re.M).encode()).hexdigest()
    results.check(len(set(bodies.values())) == 1, f"{level}: the SPEF files differ in their capacitance unit alone")


def check_sdc(results, options, level):
    for mode in options.modes:
        path = os.path.join(options.handoff, level, f"{level}.{mode}.sdc")
        with open(path) as handle:
            text = handle.read()
        helper = [word for word in ("at_mean_arrival", "mean_clock_arrival", "/opt/signoff") if word in text]
        if re.search(r"^\s*source\s", text, re.M):
            helper.append("source")
        results.check(not helper, f"{level}: {mode} SDC stands alone" + (f", but names {', '.join(helper)}" if helper else ""))
        stamp = re.search(r"^# written by make handoff at commit (.+)$", text, re.M)
        results.check(stamp is not None, f"{level}: {mode} SDC says {stamp.group(0)[2:] if stamp else 'no commit'}")
        clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
        references = set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", text))
        delays = len(re.findall(r"^set_(?:input|output)_delay ", text, re.M))
        results.check(bool(clocks) and delays > 0, f"{level}: {mode} SDC has clocks {', '.join(clocks)}, {delays} port delays, "
                      f"{len(references)} reference pins")


def check_chains(results, options, level, blocks):
    path = os.path.join(options.handoff, level, f"{level}_scan_chains.txt")
    try:
        chains = read_chains(path)
    except (ValueError, OSError) as error:
        results.check(False, f"{level}: scan chains cannot be read: {error}")
        return
    counted = all(length == len(flops) for _, _, _, flops, length in chains.values())
    flops = sum(len(flops) for _, _, _, flops, _ in chains.values())
    results.check(bool(chains) and counted, f"{level}: {len(chains)} scan chains, {flops} flops, each length as listed")
    ends = all(head == f"scan_in[{port}]" and tail == f"scan_out[{port}]" for port, (head, tail, _, _, _) in chains.items())
    results.check(ends, f"{level}: every chain runs from scan_in to scan_out of its own port")

    stitched_path = os.path.join(options.build, level, "scan_chains.txt")
    stitched = read_chains(stitched_path)
    own = {port: chain for port, chain in chains.items() if not any("/" in flop for flop in chain[3])}
    same = {port: chain[:4] for port, chain in own.items()} == {port: chain[:4] for port, chain in stitched.items()}
    results.check(same, f"{level}: the {len(own)} chains of this level's own flops are those of the stitch list, in its order")
    for block, instances in blocks.items():
        inner = read_chains(os.path.join(options.handoff, block, f"{block}_scan_chains.txt"))
        through = len(chains) - len(own)
        expected = len(inner) * len(instances)
        results.check(through == expected, f"{level}: {through} chains run through the {len(instances)} copies of {block}, "
                      f"{len(inner)} each")


# ------------------------------------------------------------------------------
# Load checks
# ------------------------------------------------------------------------------


def signoff_figures(options):
    figures = {}
    with open(options.signoff_csv) as handle:
        for row in csv.DictReader(handle):
            figures[(row["name"], row["figure"])] = float(row["value"])
    return figures


def check_loads(results, options):
    recorded = signoff_figures(options)
    table = []
    for level in options.levels:
        report_path = os.path.join(options.signoff_dir, level, "report.json")
        detailed = {}
        if os.path.isfile(report_path):
            with open(report_path) as handle:
                detailed = json.load(handle).get("figures", {})
            results.info(f"{level}: sign-off figures of each mode and corner from {report_path}")
        else:
            results.info(f"{level}: no sign-off report at {report_path}, so only the recorded worst figures are compared")
        worst = {"setup": None, "hold": None}
        for mode in options.modes:
            for corner in options.corners:
                name = f"{level}_{mode}_{corner}"
                path = os.path.join(options.handoff, "check", f"{name}.txt")
                log = os.path.join(options.handoff, "logs", f"{name}_check.log")
                if not os.path.isfile(path):
                    results.check(False, f"{name}: no load check report")
                    continue
                with open(path) as handle:
                    first = handle.readline()
                    second = handle.readline()
                match = re.fullmatch(rf"{level} {mode} {corner} setup ([-+][\d.]+) hold ([-+][\d.]+) ns, (\d+) endpoints, "
                                     r"(\d+) loaded drivers without parasitics\n", first)
                if not results.check(match is not None, f"{name}: load check report read"):
                    continue
                period = re.fullmatch(r"min_period (none|([-+][\d.]+) ns at (\S+), period ([\d.]+) against ([\d.]+))\n", second)
                if results.check(period is not None, f"{name}: minimum period line read"):
                    if period.group(2) is None:
                        results.info(f"{name}: no minimum period check in the session")
                    else:
                        results.check(float(period.group(2)) >= 0,
                                      f"{name}: minimum period slack {period.group(2)} ns at {period.group(3)} "
                                      f"(period {period.group(4)} against {period.group(5)} ns)")
                setup, hold = float(match.group(1)), float(match.group(2))
                results.check(int(match.group(4)) == 0, f"{name}: every loaded driver has parasitics")
                results.check(os.path.isfile(log), f"{name}: session log {os.path.basename(log)} kept")
                results.check(setup >= 0 and hold >= 0, f"{name}: setup {setup:+.4f} hold {hold:+.4f} ns")
                reference = [detailed.get(f"{side}_slack_{mode}_{corner}_ns") for side in ("setup", "hold")]
                table.append((level, mode, corner, setup, hold, *reference))
                worst["setup"] = setup if worst["setup"] is None else min(worst["setup"], setup)
                worst["hold"] = hold if worst["hold"] is None else min(worst["hold"], hold)
        for side in ("setup", "hold"):
            figure = recorded.get((level, f"{side}_slack_ns"))
            if results.check(figure is not None and worst[side] is not None, f"{level}: recorded sign-off {side} slack found"):
                results.info(f"{level}: worst {side} slack {worst[side]:+.4f} ns against sign-off's {figure:+.4f} ns "
                             f"({1000 * (worst[side] - figure):+.1f} ps)")
    return table


BOUNDARY = re.compile(r"(\S+) (\S+) (\S+) (netlist|view) input_setup ([-+][\d.]+) input_hold ([-+][\d.]+) "
                      r"output_setup ([-+][\d.]+) output_hold ([-+][\d.]+) ns, from (\d+) constraints, (\d+) ports left out\n")


def check_boundaries(results, options):
    """Port path slack of each view against that of the netlist it was written from"""
    table = []
    for level in options.levels:
        for mode in options.modes:
            for corner in options.corners:
                figures = {}
                for source in ("netlist", "view"):
                    path = os.path.join(options.handoff, "check", f"{level}_{mode}_{corner}_boundary_{source}.txt")
                    first = open(path).readline() if os.path.isfile(path) else ""
                    match = BOUNDARY.fullmatch(first)
                    if results.check(match is not None and match.group(1, 2, 3, 4) == (level, mode, corner, source),
                                     f"{level}_{mode}_{corner}: {source} port path report read"):
                        figures[source] = [float(value) for value in match.group(5, 6, 7, 8)]
                if len(figures) < 2:
                    continue
                # A view that reads more slack than its netlist would hide a
                # miss at the chip, so that side is bounded. Less slack only
                # makes the chip's timing pessimistic, and is reported.
                optimism = max(view - netlist for netlist, view in zip(figures["netlist"], figures["view"]))
                pessimism = max(netlist - view for netlist, view in zip(figures["netlist"], figures["view"]))
                results.check(optimism <= options.tolerance, f"{level}_{mode}_{corner}: the view's port paths read at most "
                              f"{1000 * max(optimism, 0.0):.1f} ps more slack than the netlist's "
                              f"(bound {1000 * options.tolerance:.0f} ps)")
                results.info(f"{level}_{mode}_{corner}: the view's port paths read at most "
                             f"{1000 * max(pessimism, 0.0):.1f} ps less slack than the netlist's")
                table.append((level, mode, corner, figures["netlist"], figures["view"]))
    return table


def check_logs(results, options):
    """Every warning or error of a session, in its log or in a report it wrote"""
    paths = sorted(glob.glob(os.path.join(options.handoff, "logs", "*.log")))
    paths += sorted(glob.glob(os.path.join(options.handoff, "check", "*.rpt")))
    results.check(bool(paths), f"{len(paths)} session logs and reports read for warnings")
    allowed = {}
    for path in paths:
        faults = []
        with open(path, errors="replace") as handle:
            for line in handle:
                if not re.match(r"\[?(WARNING|ERROR)|Error", line):
                    continue
                code = next((code for code in options.allow if code in line), None)
                if code:
                    allowed.setdefault(code, []).append(os.path.basename(path))
                else:
                    faults.append(line.strip())
        for fault in faults[:3]:
            results.check(False, f"{os.path.relpath(path, options.handoff)}: {fault[:200]}")
        if len(faults) > 3:
            results.info(f"{os.path.relpath(path, options.handoff)}: {len(faults) - 3} more warnings or errors")
    for code, where in sorted(allowed.items()):
        results.info(f"{code}, allowed, printed {len(where)} times, in {', '.join(sorted(set(where))[:4])}"
                     + (" and others" if len(set(where)) > 4 else ""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def pairs(values):
    return dict(value.split("=", 1) for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--rc", nargs="+", required=True, help="CORNER=RC")
    parser.add_argument("--scale", nargs="+", required=True, help="RC=SCALE")
    parser.add_argument("--top-layers", nargs="+", required=True, help="LEVEL=LAYER")
    parser.add_argument("--supply-layers", nargs="+", required=True, help="LEVEL=LAYER")
    parser.add_argument("--blocks", nargs="*", default=[], help="LEVEL=BLOCK")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--kit-gds", nargs="*", default=[])
    parser.add_argument("--signoff-csv", required=True)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--allow", nargs="*", default=[])
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    options.rc = pairs(options.rc)
    options.scale = {rc: float(value) for rc, value in pairs(options.scale).items()}
    options.top_layers = pairs(options.top_layers)
    options.supply_layers = pairs(options.supply_layers)
    blocks = {}
    for item in options.blocks:
        level, block = item.split("=", 1)
        blocks.setdefault(level, []).append(block)

    results = Results()
    manifest = []
    for level in options.levels:
        before = results.failures
        check_files(results, options, level, manifest)
        if results.failures > before:
            continue
        netlist = os.path.join(options.handoff, level, f"{level}.v")
        ports = verilog_ports(netlist, level)
        if not results.check(bool(ports), f"{level}: netlist has the module {level} with {len(ports or {})} port bits"):
            continue
        check_gds(results, options, level, verilog_masters(netlist))
        check_lef(results, options, level, ports)
        check_liberty(results, options, level, ports)
        check_spef(results, options, level)
        check_sdc(results, options, level)
        check_chains(results, options, level, {block: block_instances(netlist, block) for block in blocks.get(level, [])})

    scan = os.path.join(options.handoff, "check", "scan_shift.txt")
    lines = open(scan).read().splitlines() if os.path.isfile(scan) else []
    summary = [line for line in lines if line.startswith("SCAN SHIFT")]
    flushed = [line for line in lines if line.startswith("chain at")]
    results.check(bool(summary) and summary[0].startswith("SCAN SHIFT PASS"),
                  "scan shift simulation of the hand-off netlists and chain descriptions: "
                  + (f"{summary[0]}, {len(flushed)} chains flushed" if summary else "no result"))

    table = check_loads(results, options)
    boundaries = check_boundaries(results, options)
    check_logs(results, options)

    with open(os.path.join(options.handoff, "MANIFEST.txt"), "w") as handle:
        handle.write("# size_bytes sha256 file\n")
        for path in manifest:
            with open(path, "rb") as view:
                digest = hashlib.sha256(view.read()).hexdigest()
            handle.write(f"{os.path.getsize(path):>10} {digest} {os.path.relpath(path, options.handoff)}\n")

    lines = list(results.lines)
    lines.append("")
    lines.append(f"{'level':<11} {'mode':<7} {'corner':<16} {'setup':>8} {'hold':>8} {'sign-off':>17} {'difference ps':>15}")
    for level, mode, corner, setup, hold, setup_ref, hold_ref in table:
        if setup_ref is None or hold_ref is None:
            reference = f"{'-':>17} {'-':>15}"
        else:
            reference = (f"{setup_ref:>+8.4f} {hold_ref:>+8.4f} "
                         f"{1000 * (setup - setup_ref):>+7.1f} {1000 * (hold - hold_ref):>+7.1f}")
        lines.append(f"{level:<11} {mode:<7} {corner:<16} {setup:>+8.4f} {hold:>+8.4f} {reference}")
    lines.append("")
    kinds = ("input_setup", "input_hold", "output_setup", "output_hold")
    lines.append(f"{'level':<11} {'mode':<7} {'corner':<16} " + " ".join(f"{kind + ' netlist/view':>26}" for kind in kinds))
    for level, mode, corner, netlist, view in boundaries:
        lines.append(f"{level:<11} {mode:<7} {corner:<16} "
                     + " ".join(f"{a:>+11.4f} {b:>+8.4f} {1000 * (b - a):>+5.1f}" for a, b in zip(netlist, view)))
    lines.append("")
    lines.append(f"views check: {'PASS' if not results.failures else 'FAIL'}, {results.failures} failures")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
