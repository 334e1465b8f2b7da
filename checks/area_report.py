#!/usr/bin/env python3
# ==============================================================================
# area_report.py
# Cell count and area of a layout by class
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
import utilization  # noqa: E402

# ------------------------------------------------------------------------------
# Class rules
# ------------------------------------------------------------------------------
# The first rule that matches a component gives its class. A rule names the
# section (cells that the utilization counts, cells left out of it, macros),
# the class, the master's LEF CLASS, patterns of the master and of the
# instance name, the SOURCE that the DEF gives the component (TIMING for a
# cell that a repair or buffer command of the layout tool made, "-" for none,
# as for synthesis cells and cells that a flow script creates itself, None
# for either) and a test on the connections:
#   sram    the tie cell's net reaches a pin of an SRAM macro
#   spare   the tie cell's net reaches an input of a spare cell
#   listed  the instance and its master are in the spare list
#   clock   a net of the cell is a clock net
#   leg     the cell's output reaches the scan input (A1) of a clock mux
#           through buffers and delay cells
FLOP_NAME = r"\S+\$_(S?DFFE?|DLATCH)_[PN01]+_"
TIE       = r"sg13g2_tie(hi|lo)"
BUFFER    = r"sg13g2_(buf|inv)_\d+"
DELAY     = r"sg13g2_(buf_\d+|dlygate4sd[123]_1)"
REPEATER  = r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd[123]_1)"
CLOCK_MUX = r"u_\w*clock_mux\d*\.u_mux"

RULES = [
    # section  class                          LEF class           master                      name                              source test
    # Placed in the floorplan stage (floorplan.tcl)
    ("macro", "SRAM macros",                  "BLOCK",            r"RM_IHPSG13_\w+",          r"u_\w+\.u_macro",                "-",   None),
    ("macro", "partitions",                   "BLOCK",            r"vtsel_line",              r"u_line\d+",                     "-",   None),

    # Tie repair of the floorplan stage, one tie cell a load, named after the
    # load (repair_tie_fanout); spare groups have their own (spares.tcl)
    ("cells", "tie cells at SRAM pins",       "CORE",             TIE,                        r".+",                            None,  "sram"),
    ("cells", "tie cells at spare cells",     "CORE",             TIE,                        r".+",                            None,  "spare"),
    ("cells", "tie cells elsewhere",          "CORE",             TIE,                        r".+",                            None,  None),

    # Spare groups after global placement and the scan stitch (spares.tcl)
    ("cells", "spare cells",                  "CORE",             r"sg13g2_\w+",              r"spare_\d+_[a-z0-9]+",           "-",   "listed"),

    # Clock trees: the tree builder's buffers and dummy loads and the clock
    # inverters cloned ahead of it (CTS stage), buffers beside the top's clock
    # pins (clock_ports.tcl), gates and muxes of the RTL wrappers, and the
    # top's scan_clk legs (scan_legs.tcl, after global routing)
    ("cells", "clock tree buffers",           "CORE",             BUFFER,                     r"clkbuf_\w+|clkload\d+",         "TIMING", "clock"),
    ("cells", "clock inverter clones",        "CORE",             r"sg13g2_inv_\d+",          r"_\d+__\d+",                     "TIMING", "clock"),
    ("cells", "clock port buffers",           "CORE",             BUFFER,                     r"\w+_port_buffer\d+",            "TIMING", "clock"),
    ("cells", "clock gates",                  "CORE",             r"sg13g2_s?lgcp_\d+",       r"\S+\.u_gate",                   "-",   "clock"),
    ("cells", "clock muxes",                  "CORE",             r"sg13g2_mux2_\d+",         CLOCK_MUX,                        "-",   "clock"),
    ("cells", "scan clock legs",              "CORE",             DELAY,                      r"scan_(leg_\w+|trunk)\d+",       "TIMING", "leg"),

    # Scan enable tree and scan port buffers of the stitch (scan_stitch.tcl)
    ("cells", "scan enable buffers",          "CORE",             BUFFER,                     r"scan_enable_buffer_\d+_\d+",    "-",   None),
    ("cells", "scan port buffers",            "CORE",             BUFFER,                     r"scan_(input|output)_buffer_\d+", "-",  None),

    # Hold repair after the tree, after global routing and on the routed
    # database in each mode (repair_timing)
    ("cells", "hold buffers",                 "CORE",             DELAY,                      r"hold\d+",                       "TIMING", None),

    # Rebuffering and load splits of the setup repair (repair_timing, in the
    # floorplan stage and after the tree) and of timing-driven global placement
    ("cells", "repair: rebuffer",             "CORE",             REPEATER,                   r"rebuffer\d+",                   "TIMING", None),
    ("cells", "repair: split",                "CORE",             REPEATER,                   r"split\d+",                      "TIMING", None),

    # Logic that the setup repair wrote anew for a cone (repair_timing remap)
    ("cells", "repair: remapped logic",       "CORE",             r"sg13g2_\w+",              r"remap\d+",                      "TIMING", None),

    # Design repair of fanout, slew, load and length (repair_design, after
    # placement and after global routing)
    ("cells", "repair: fanout",               "CORE",             REPEATER,                   r"fanout\d+",                     "TIMING", None),
    ("cells", "repair: load_slew",            "CORE",             REPEATER,                   r"load_slew\d+",                  "TIMING", None),
    ("cells", "repair: max_cap",              "CORE",             REPEATER,                   r"max_cap\d+",                    "TIMING", None),
    ("cells", "repair: max_length",           "CORE",             REPEATER,                   r"max_length\d+",                 "TIMING", None),
    ("cells", "repair: wire",                 "CORE",             REPEATER,                   r"wire\d+",                       "TIMING", None),

    # Port buffers of global placement (buffer_ports); the repairs may size
    # them or give them a delay cell
    ("cells", "port buffers: input",          "CORE",             DELAY,                      r"input\d+",                      "TIMING", None),
    ("cells", "port buffers: output",         "CORE",             DELAY,                      r"output\d+",                     "TIMING", None),

    # Flops of synthesis, swapped for their scan twins after the floorplan
    # (scan_swap.tcl), which keep their names; the falling-edge flops stay
    ("cells", "scan flops",                   "CORE",             r"sg13g2_sdf\w+",           FLOP_NAME,                        "-",   None),
    ("cells", "other flops and latches",      "CORE",             r"sg13g2_(df|dlh|dll)\w+",  FLOP_NAME,                        "-",   None),

    # The rest of synthesis
    ("cells", "logic",                        "CORE",             r"sg13g2_\w+",              r"_\d+_",                         "-",   None),

    # Diodes beside the partitions' pins (partition_antennas.tcl) and of the
    # antenna repair of global routing (repair_antennas)
    ("cells", "antenna diodes: partition pins", "CORE ANTENNACELL", r"sg13g2_antennanp",      r"partition_diode_\d+",           "-",   None),
    ("cells", "antenna diodes: antenna repair", "CORE ANTENNACELL", r"sg13g2_antennanp",      r"ANTENNA_\d+",                   "-",   None),

    # Fill cells ahead of detailed routing (fill.tcl), those that the antenna
    # repair puts round its diodes and route_post.tcl replaces, and those
    # that the routed repair puts back round new cells (filler_placement);
    # the tap cell step of the floorplan only cuts rows in this kit, so there
    # are no taps or end caps
    ("out",   "fillers",                      "CORE SPACER",      r"sg13g2_fill_\d+",         r"FILLER_(\d+_\d+|ANT_\d+|ROUTE_\d+_\d+)", None, None),
    ("out",   "tap cells",                    "CORE WELLTAP",     r"\w+",                     r"TAP_\d+",                       None,  None),
    ("out",   "end caps",                     "ENDCAP",           r"\w+",                     r"PHY_\d+",                       None,  None),
]

# Why a class is left out of the utilization, or why a physical class is in it
NOTES = {
    "fillers":   "left out: LEF CLASS CORE SPACER, space that any cell may take",
    "tap cells": "left out: none in the kit, its tap step only cuts rows at the macros",
    "end caps":  "left out: none in the kit, its tap step only cuts rows at the macros",
    "antenna diodes: partition pins": "counted: LEF CLASS CORE ANTENNACELL is not a spacer",
    "antenna diodes: antenna repair": "counted: LEF CLASS CORE ANTENNACELL is not a spacer",
}

# Classes that a buffer trace passes through on its way to the endpoints
TRACED = [rule[1] for rule in RULES if rule[1] == "hold buffers" or rule[1].startswith(("repair:", "port buffers:"))]
CLOCK_TREE = ["clock tree buffers", "clock inverter clones", "clock port buffers", "scan clock legs"]

SRAM_PINS = [("address", r"[AB]_ADDR"), ("data", r"[AB]_DIN"), ("bit mask", r"[AB]_BM"),
             ("enable", r"[AB]_(MEN|WEN|REN)"), ("BIST", r"[AB]_BIST_\w+"), ("delay", r"[AB]_DLY"),
             ("clock", r"[AB]_CLK")]
FLOP_PINS = {"D": "register D", "SCD": "register scan input", "SCE": "register scan enable",
             "RESET_B": "register reset", "CLK": "register clock"}

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def read_pins(paths):
    """Signal pin directions of every LEF macro"""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def read_connections(path):
    """Sources of the components, port directions, and each net's pins and use"""
    sources = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    routing = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise ValueError(f"{section} ends inside a statement")
                section = None
                continue
            # Wires and pin shapes are passed over
            if words[0] == "+" and len(words) > 1 and words[1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "PORT", "LAYER"):
                routing = True
            if not routing and words[0] != "NEW":
                statement.extend(words)
            if words[-1] != ";" and not words[-1].endswith(";"):
                continue
            routing = False
            if not statement or statement[0] != "-" or len(statement) < 2:
                raise ValueError(f"unread {section} statement: {' '.join(statement)[:120]}")
            text = " ".join(statement)
            statement = []
            name = text.split()[1]
            if section == "COMPONENTS":
                match = re.search(r"\+ SOURCE (\w+)", text)
                sources[name] = match.group(1) if match else "-"
            elif section == "PINS":
                match = re.search(r"\+ DIRECTION (\w+)", text)
                ports[name] = match.group(1) if match else ""
            else:
                body = text.split(" + ")[0]
                use = re.search(r"\+ USE (\w+)", text)
                nets[name] = {"terms": re.findall(r"\( (\S+) (\S+) \)", body), "use": use.group(1) if use else "SIGNAL"}
    for key, value in (("COMPONENTS", sources), ("NETS", nets)):
        if not value:
            raise ValueError(f"{path}: no {key}")
    return sources, ports, nets


def read_spares(path):
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or "spare" not in words[0]:
                raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
            spares[words[0]] = words[1]
    if not spares:
        raise ValueError(f"{path}: no spare cells")
    return spares


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
class Layout:
    def __init__(self, design, macros, pins, sources, ports, nets, spares):
        self.macros = macros
        self.pins = pins
        self.sources = sources
        self.ports = ports
        self.nets = nets
        self.spares = spares
        self.masters = {name: master for name, master, *_ in design["components"]}
        self.pin_nets = defaultdict(dict)
        self.drivers = {}
        for net, data in nets.items():
            for instance, pin in data["terms"]:
                if instance == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    continue
                if instance not in self.masters:
                    raise ValueError(f"net {plain(net)} reaches {plain(instance)}, which is no component")
                self.pin_nets[instance][pin] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.drivers[net] = (instance, pin)
        self.classes = {}

    def direction(self, instance, pin):
        master = self.masters[instance]
        if pin not in self.pins.get(master, {}):
            raise ValueError(f"{plain(instance)}: {master} has no pin {pin}")
        return self.pins[master][pin]

    def outputs(self, instance):
        return [net for pin, net in self.pin_nets[instance].items() if self.direction(instance, pin) == "OUTPUT"]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets[net]["terms"]
                if instance == "PIN" or self.direction(instance, pin) != "OUTPUT"]

    def is_sram(self, instance):
        return instance != "PIN" and re.match(r"RM_IHPSG13_", self.masters[instance]) is not None

    # Tests of the rules
    def test(self, test, name):
        if test is None:
            return True
        if test == "listed":
            return self.spares.get(plain(name)) == self.masters[name]
        if test == "clock":
            return any(self.nets[net]["use"] == "CLOCK" for net in self.pin_nets[name].values())
        if test == "leg":
            return self.reaches_mux(name)
        reached = [load for net in self.outputs(name) for load in self.loads(net)]
        if test == "sram":
            return any(self.is_sram(instance) for instance, _ in reached)
        if test == "spare":
            return any(instance != "PIN" and plain(instance) in self.spares for instance, _ in reached)
        raise ValueError(f"unknown rule test {test}")

    def reaches_mux(self, name):
        pending = [name]
        seen = set()
        while pending:
            instance = pending.pop()
            for net in self.outputs(instance):
                for load, pin in self.loads(net):
                    if load == "PIN" or load in seen:
                        continue
                    seen.add(load)
                    if re.fullmatch(CLOCK_MUX, plain(load)) and pin == "A1":
                        return True
                    if re.fullmatch(DELAY, self.masters[load]):
                        pending.append(load)
        return False

    def classify(self, name):
        master = self.masters[name]
        kind = self.macros[master]["class"]
        near = None
        for section, label, lef_class, master_pattern, name_pattern, source, test in RULES:
            if not kind.startswith(lef_class) or not re.fullmatch(master_pattern, master):
                continue
            if not re.fullmatch(name_pattern, plain(name)):
                continue
            if source is not None and self.sources.get(name, "-") != source:
                near = near or f"{label} but for its source {self.sources.get(name, '-')}"
                continue
            if not self.test(test, name):
                near = near or f"{label} but for its {test} test"
                continue
            return section, label
        reason = f", it would be {near}" if near else ""
        fail(f"instance {plain(name)} ({master}, {kind}): no rule classes it{reason}")
        return None, None


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def area(layout, name):
    width, height = layout.macros[layout.masters[name]]["size"]
    return width * height


def class_table(layout, level, counted_check):
    rows = defaultdict(lambda: [0, 0.0])
    macro_rows = []
    for name in layout.masters:
        section, label = layout.classify(name)
        if section is None:
            continue
        layout.classes[name] = label
        if section == "macro":
            macro_rows.append((label, plain(name), layout.masters[name], area(layout, name)))
        rows[label][0] += 1
        rows[label][1] += area(layout, name)

    counted = sum(rows[rule[1]][1] for rule in RULES if rule[0] == "cells")
    count = sum(rows[rule[1]][0] for rule in RULES if rule[0] == "cells")
    lines = [f"{level}: cell area by class", "",
             f"{'class':<34} {'count':>7} {'area um2':>12} {'share':>7}"]
    for section, title in (("cells", "counted by the utilization"), ("out", "left out of the utilization")):
        lines.append(f"-- {title}")
        for rule in RULES:
            if rule[0] != section:
                continue
            number, total = rows[rule[1]]
            share = f"{100.0 * total / counted:6.2f}%" if section == "cells" and counted else ""
            note = f"  {NOTES[rule[1]]}" if rule[1] in NOTES else ""
            lines.append(f"{rule[1]:<34} {number:>7} {total:>12.1f} {share:>7}{note}".rstrip())
        if section == "cells":
            lines.append(f"{'total counted':<34} {count:>7} {counted:>12.1f} {'100.00%':>7}")
    lines.append("-- macros")
    for label, name, master, size in macro_rows:
        lines.append(f"{name:<34} {1:>7} {size:>12.1f}  {master}")

    # The utilization's own sum, over the same LEF and DEF reading
    cells, cell_area = counted_check
    lines.append("")
    lines.append(f"cell area as the utilization check counts it: {cells} cells, {cell_area:.1f} um2")
    if cells != count or abs(cell_area - counted) > 1e-6 * max(1.0, cell_area):
        fail(f"the counted classes hold {count} cells of {counted:.1f} um2, the utilization check counts {cells} of {cell_area:.1f} um2")
    else:
        lines.append("the counted classes equal the utilization's cell area")
    return lines, rows


def utilization_cells(design, macros):
    cells = 0
    cell_area = 0.0
    macro_area = 0.0
    for _, master, *_ in design["components"]:
        if master not in macros or macros[master]["size"] is None:
            raise ValueError(f"no LEF size for {master}")
        kind = macros[master]["class"]
        width, height = macros[master]["size"]
        if kind.startswith("BLOCK"):
            macro_area += width * height
        elif kind != "CORE SPACER":
            cells += 1
            cell_area += width * height
    return cells, cell_area, macro_area


def core_area(design, macros):
    """The core as the partition check takes it, rows and SRAM outlines together"""
    rows = utilization.core_box(design)
    ys = sorted({box[1] for box in rows})
    row_height = min(b - a for a, b in zip(ys, ys[1:]))
    boxes = [(b[0], b[1], b[2], b[3] + row_height) for b in rows]
    for name, master, x, y, orient in design["components"]:
        if macros[master]["class"].startswith("BLOCK"):
            boxes.append(utilization.outline(design, macros, name, master, x, y, orient))
    dbu = design["dbu"]
    return ((max(b[2] for b in boxes) - min(b[0] for b in boxes)) / dbu *
            (max(b[3] for b in boxes) - min(b[1] for b in boxes)) / dbu)


def tie_summary(layout, rows):
    ties = [name for name, label in layout.classes.items() if label.startswith("tie cells")]
    tied = Counter()
    srams = set()
    widest = {}
    for name in ties:
        label = layout.classes[name]
        for net in layout.outputs(name):
            loads = layout.loads(net)
            if len(loads) > widest.get(label, (0,))[0]:
                widest[label] = (len(loads), plain(net), plain(name))
            for instance, pin in loads:
                if layout.is_sram(instance):
                    tied[sram_pin_group(pin)] += 1
                    srams.add(instance)
    number, total = rows["tie cells at SRAM pins"]
    lines = ["",
             f"tie cells at SRAM pins: {number} of {len(ties)} tie cells, {total:.1f} um2",
             f"SRAM tied pins: {sum(tied.values())} on {len(srams)} SRAMs ("
             + ", ".join(f"{group} {count}" for group, count in tied.most_common()) + ")"]
    for label in ("tie cells at SRAM pins", "tie cells at spare cells", "tie cells elsewhere"):
        if label in widest:
            pins, net, name = widest[label]
            lines.append(f"most pins on one tie net, {label[10:]}: {pins} ({net}, driven by {name})")
    return lines


# ------------------------------------------------------------------------------
# Endpoints and roots
# ------------------------------------------------------------------------------
def sram_pin_group(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    for group, pattern in SRAM_PINS:
        if re.fullmatch(pattern, base):
            return group
    return base


def endpoint_kind(layout, instance, pin, scan_out):
    if instance == "PIN":
        return "scan output port" if scan_out else "output port"
    if layout.is_sram(instance):
        return f"SRAM {sram_pin_group(pin)}"
    label = layout.classes.get(instance, "")
    if label == "partitions":
        return "partition input"
    if label in ("scan flops", "other flops and latches") or label == "spare cells" and pin in FLOP_PINS:
        return FLOP_PINS.get(pin, f"register {pin}")
    if label == "clock gates":
        return f"clock gate {pin}"
    if label == "scan enable buffers":
        return "scan enable tree"
    if label.startswith(("clock", "scan")):
        return label
    return "logic input"


def endpoints(layout, name):
    """Endpoint pins that a buffer reaches through the traced buffers after it"""
    found = []
    pending = [(net, False) for net in layout.outputs(name)]
    seen = set(layout.outputs(name))
    while pending:
        net, scan_out = pending.pop()
        for instance, pin in layout.loads(net):
            label = layout.classes.get(instance, "")
            if label.startswith("antenna"):
                continue
            if label in TRACED or label == "scan port buffers":
                for following in layout.outputs(instance):
                    if following not in seen:
                        seen.add(following)
                        pending.append((following, scan_out or label == "scan port buffers"))
                continue
            found.append(endpoint_kind(layout, instance, pin, scan_out))
    return found


def buffer_ends(layout, rows):
    lines = ["", "endpoints of the hold and repair buffers, traced through the buffers after them",
             f"{'class':<24} {'buffers':>7} {'area um2':>10}  buffers by the kinds of endpoint they reach"]
    for label in TRACED:
        members = [name for name, value in layout.classes.items() if value == label]
        if not members:
            continue
        by_kind = Counter()
        for name in members:
            for kind in set(endpoints(layout, name)):
                by_kind[kind] += 1
        summary = ", ".join(f"{kind} {number}" for kind, number in by_kind.most_common())
        lines.append(f"{label:<24} {len(members):>7} {rows[label][1]:>10.1f}  {summary}")
    return lines


def hold_ends(layout):
    """Hold buffers in front of each endpoint pin, by kind of endpoint"""
    depth = Counter()
    kinds = {}
    for name, label in layout.classes.items():
        if label != "hold buffers":
            continue
        pending = [(net, False) for net in layout.outputs(name)]
        seen = set()
        while pending:
            net, scan_out = pending.pop()
            for instance, pin in layout.loads(net):
                label = layout.classes.get(instance, "")
                if label.startswith("antenna") or (instance, pin) in seen:
                    continue
                seen.add((instance, pin))
                if label in TRACED or label == "scan port buffers":
                    pending += [(following, scan_out or label == "scan port buffers") for following in layout.outputs(instance)]
                    continue
                depth[(instance, pin)] += 1
                kinds[(instance, pin)] = endpoint_kind(layout, instance, pin, scan_out)
    lines = ["", "endpoint pins behind hold buffers",
             f"{'endpoint kind':<24} {'pins':>7} {'buffers':>8} {'most':>5}  most at"]
    totals = defaultdict(list)
    for key, kind in kinds.items():
        totals[kind].append((depth[key], key))
    for kind, items in sorted(totals.items(), key=lambda item: -len(item[1])):
        most, (instance, pin) = max(items)
        place = f"port {plain(pin)}" if instance == "PIN" else f"{plain(instance)}/{pin}"
        lines.append(f"{kind:<24} {len(items):>7} {sum(d for d, _ in items):>8} {most:>5}  {place}")
    return lines


def clock_roots(layout, rows):
    """Clock tree cells at the root of their tree, trees of one module pattern together"""
    trees = defaultdict(lambda: [0, 0.0])
    for name, label in layout.classes.items():
        if label not in CLOCK_TREE:
            continue
        instance = name
        root = None
        while root is None:
            inputs = [net for pin, net in layout.pin_nets[instance].items() if layout.direction(instance, pin) == "INPUT"]
            if len(inputs) != 1 or inputs[0] not in layout.drivers:
                raise ValueError(f"clock tree cell {plain(instance)} has no single driven input")
            driver, pin = layout.drivers[inputs[0]]
            if driver == "PIN":
                root = f"{plain(pin)} port"
            elif layout.classes.get(driver) not in CLOCK_TREE + ["port buffers: input"]:
                root = f"{plain(driver)}/{pin}"
            instance = driver
        trees[root][0] += 1
        trees[root][1] += area(layout, name)
    groups = defaultdict(list)
    for root, (number, total) in trees.items():
        groups[re.sub(r"\[\d+\]", "[*]", root)].append((number, total))
    lines = ["", "clock tree cells by the root of their tree",
             f"{'root':<72} {'trees':>5} {'cells':>6} {'most':>5} {'area um2':>10}"]
    for root, items in sorted(groups.items(), key=lambda item: -sum(n for n, _ in item[1])):
        lines.append(f"{root:<72} {len(items):>5} {sum(n for n, _ in items):>6} {max(n for n, _ in items):>5} "
                     f"{sum(t for _, t in items):>10.1f}")
    cells = sum(rows[label][0] for label in CLOCK_TREE)
    lines.append(f"{'total':<72} {len(trees):>5} {cells:>6}")
    return lines


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--core", action="store_true", help="also the partition's utilization of its core")
    parser.add_argument("--report")
    options = parser.parse_args()

    lines = []
    try:
        macros = utilization.read_lefs(options.lef)
        design = utilization.read_def(options.def_file)
        sources, ports, nets = read_connections(options.def_file)
        layout = Layout(design, macros, read_pins(options.lef), sources, ports, nets, read_spares(options.spares))
        for name, master in layout.spares.items():
            if layout.masters.get(name) != master:
                fail(f"spare list names {name} ({master}), the layout has {layout.masters.get(name)}")

        cells, cell_area, macro_area = utilization_cells(design, macros)
        table, rows = class_table(layout, options.level, (cells, cell_area))
        lines = [f"layout: {options.def_file}", f"spare list: {options.spares}", ""] + table
        if options.core:
            core = core_area(design, macros)
            lines.append(f"utilization {100.0 * (cell_area + macro_area) / core:.3f}% "
                         f"({cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of SRAMs in a core of {core:.0f} um2)")
        listed = sum(1 for name in layout.spares if name in layout.masters)
        spare_ties = sum(1 for name in layout.spares if layout.classes.get(name) == "tie cells at spare cells")
        lines.append(f"spare list: {listed} cells, {rows['spare cells'][0]} spare cells and {spare_ties} of their tie cells")
        if listed != rows["spare cells"][0] + spare_ties:
            fail(f"{listed} spare list cells, {rows['spare cells'][0] + spare_ties} classed as spare cells or their ties")
        lines += tie_summary(layout, rows)
        lines += buffer_ends(layout, rows)
        lines += hold_ends(layout)
        lines += clock_roots(layout, rows)
    except (ValueError, KeyError, OSError) as error:
        fail(f"{options.def_file}: {error}")

    text = "\n".join(lines + [f"FAIL {message}" for message in failures]) + "\n"
    print("\n".join(lines))
    if options.report:
        Path(options.report).write_text(text)
    sys.exit(1 if failures or utilization.failures else 0)


if __name__ == "__main__":
    main()
