# ==============================================================================
# atpg.py
# Stuck-at fault list, patterns and coverage of one scanned level
# ==============================================================================

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import (FLOP_CELLS, GATE_CELL, HELD_CELLS, SRAM_CELL, Expression, fail, read_design,  # noqa: E402
                     read_liberty, split_pins)

# Source classes and frames, as faultsim.cpp numbers them
RANDOM, SCAN_EN, SCAN_MODE, RESET_N, PULSE, HELD_CLOCK, ZERO, ONE = range(8)
SHIFT, CAPTURE, RESET = range(3)
OP_AND, OP_OR, OP_XOR, OP_NOT, OP_ZERO, OP_ONE = range(6)

# Scan flop capture: reset, clock pulse, scan select
FLOP_PINS     = ("Q", "D", "SCD", "SCE", "CLK", "RESET_B")
FLOP_FUNCTION = "RESET_B * ((CLK * ((SCE * SCD) + (!SCE * D))) + (!CLK * Q))"
GATE_PINS     = ("CLK", "GATE", "SCE")
HELD_PINS     = ("RESET_B", "D", "CLK")
HELD_FUNCTION = "RESET_B * !RESET_B * D * CLK"
GATE_FUNCTION = "CLK * (GATE + SCE)"

CLASS_NAMES = {
    "DC": "detected by the chain test",
    "DT": "detected by capture patterns",
    "DR": "detected by reset patterns",
    "UU": "unused: no path to any observe point",
    "TI": "tied: the stuck value is the tie value",
    "UR": "redundant: undetectable with every input free",
    "AU": "untestable in the test procedure",
    "ND": "not detected, search aborted",
}


# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
def program(tree, pins):
    # Straight-line steps over registers: the inputs first, then one per step
    steps = []

    def emit(node):
        kind = node[0]
        if kind == "pin":
            if node[1] not in pins:
                raise ValueError(f"pin {node[1]} is not an input")
            return pins.index(node[1])
        if kind == "const":
            steps.append((OP_ONE if node[1] else OP_ZERO, 0, -1))
        elif kind == "not":
            a = emit(node[1])
            steps.append((OP_NOT, a, -1))
        else:
            a = emit(node[1])
            b = emit(node[2])
            steps.append(({"and": OP_AND, "or": OP_OR, "xor": OP_XOR}[kind], a, b))
        return len(pins) + len(steps) - 1

    result = emit(tree)
    if result < len(pins):
        steps.append((OP_AND, result, result))
    return steps


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = {"in": words[2], "out": words[3], "flops": []}
        elif line.startswith("  ") and len(words) == 1 and current is not None:
            chains[current]["flops"].append(words[0])
        else:
            fail(f"{path}:{number}: unread line")
    return chains


class Model:
    def __init__(self, args):
        library = read_liberty(args.liberty)
        self.ports, cells = read_design(args.netlist, args.top)
        self.cells = split_pins(cells, library)
        self.net_id = {}
        self.net_name = []
        self.driver = []        # per net: (class or None, type, inputs)
        self.types = {}
        self.type_steps = []
        self.type_arity = []
        self.faults = []        # (name, pin, value, net, gate, pin index, site net)
        self.flop_next = {}     # flop instance: next-state net
        self.flop_q = {}
        self.sram_outputs = []
        self.sram_inputs = []
        self.held_flops = []    # (instance, reset net) of flops off the chains
        self.clock_nets = set()

        # Chained flops and their masks
        chained = {}
        for path, prefixes in args.chains:
            for number, chain in read_chains(path).items():
                for flop in chain["flops"]:
                    for prefix in prefixes:
                        chained[prefix + flop] = number
        self.chained = chained
        self.masked = set()
        masks = [re.compile(pattern) for pattern in args.mask]

        def net(name):
            if name not in self.net_id:
                self.net_id[name] = len(self.net_name)
                self.net_name.append(name)
                self.driver.append(None)
            return self.net_id[name]

        def source(name, kind):
            index = net(name)
            if self.driver[index] is not None:
                fail(f"net {name} has two drivers")
            self.driver[index] = ("source", kind)
            return index

        def gate(name, key, function, pins, connections):
            if key not in self.types:
                self.types[key] = len(self.type_steps)
                steps = program(Expression(function).tree, list(pins))
                self.type_steps.append(steps)
                self.type_arity.append(len(pins))
            index = net(name)
            if self.driver[index] is not None:
                fail(f"net {name} has two drivers")
            self.driver[index] = ("gate", self.types[key], [net(c) for c in connections])
            return index

        # Ports and constants
        for port, direction in self.ports.items():
            if direction != "input":
                continue
            base = port.split("[")[0]
            if base == "scan_en":
                kind = SCAN_EN
            elif base == "scan_mode":
                kind = SCAN_MODE
            elif base == "rst_n":
                kind = RESET_N
            elif base in args.pulse:
                kind = PULSE
            elif base in args.held:
                kind = HELD_CLOCK
            else:
                kind = RANDOM
            source(port, kind)
        source("1'b0", ZERO)
        source("1'b1", ONE)

        # Cells
        self.unconnected = 0
        self.unchained = []
        for cell in self.cells:
            kind = cell.kind
            if SRAM_CELL.match(kind):
                for pin, name in cell.outputs.items():
                    self.sram_outputs.append(source(name, ZERO))
                self.sram_inputs += [net(name) for name in cell.inputs.values()]
                continue
            if kind in FLOP_CELLS:
                q = cell.outputs.get("Q") or f"{cell.name}/Q"
                if "Q" not in cell.outputs:
                    self.unconnected += 1
                # A flop off every chain cannot be loaded: its Q is unknown,
                # which the model allows only where nothing reads it
                self.flop_q[cell.name] = source(q, RANDOM if cell.name in chained else ZERO)
                if cell.name not in chained:
                    self.unchained.append(self.flop_q[cell.name])
                connections = [q] + [cell.inputs.get(pin, "1'b0") for pin in FLOP_PINS[1:]]
                self.flop_next[cell.name] = gate(f"{cell.name}/next", "flop", FLOP_FUNCTION, FLOP_PINS, connections)
                if any(mask.search(cell.name) for mask in masks):
                    self.masked.add(cell.name)
                self.add_pin_faults(cell, ["Q"], FLOP_PINS[1:], self.flop_next[cell.name], q)
                continue
            # A plain flop stays off the chains only where its wrapper holds it
            # in reset in scan mode (the falling-edge synchronizer), so its Q
            # is 0 in every frame. Its input faults can then show nowhere; a
            # reset that is not held fails below.
            if kind in HELD_CELLS:
                q = cell.outputs.get("Q") or f"{cell.name}/Q"
                connections = [cell.inputs.get(pin, "1'b0") for pin in HELD_PINS]
                index = gate(q, "held_flop", HELD_FUNCTION, HELD_PINS, connections)
                self.held_flops.append((cell.name, net(connections[0])))
                self.add_pin_faults(cell, ["Q"], HELD_PINS, index, q)
                continue
            if kind == GATE_CELL:
                output = cell.outputs.get("GCLK") or f"{cell.name}/GCLK"
                connections = [cell.inputs.get(pin, "1'b0") for pin in GATE_PINS]
                index = gate(output, "clock_gate", GATE_FUNCTION, GATE_PINS, connections)
                self.add_pin_faults(cell, ["GCLK"], GATE_PINS, index, output)
                continue
            pins = library[kind]
            outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
            if len(outputs) != 1:
                fail(f"{cell.name}: {kind} has {len(outputs)} outputs")
            output_pin = outputs[0]
            function = pins[output_pin][1]
            if function is None:
                fail(f"{cell.name}: {kind} has no function")
            input_pins = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
            output = cell.outputs.get(output_pin)
            if output is None:
                output = f"{cell.name}/{output_pin}"
                self.unconnected += 1
            for pin in input_pins:
                if pin not in cell.inputs:
                    fail(f"{cell.name}: input {pin} unconnected")
            if function in ("0", "1"):
                index = source(output, ONE if function == "1" else ZERO)
                self.add_pin_faults(cell, [output_pin], [], None, output)
                continue
            index = gate(output, kind, function, input_pins, [cell.inputs[pin] for pin in input_pins])
            self.add_pin_faults(cell, [output_pin], input_pins, index, output)

        for index, driver in enumerate(self.driver):
            if driver is None:
                fail(f"net {self.net_name[index]} has no driver")
        self.fanout = [[] for _ in self.net_name]
        for index, driver in enumerate(self.driver):
            if driver[0] == "gate":
                for source_net in driver[2]:
                    self.fanout[source_net].append(index)

        own = set(self.flop_next.values())
        read = [self.net_name[q] for q in self.unchained if any(n not in own for n in self.fanout[q])]
        if read:
            fail(f"{len(read)} flops off every chain are read, first {read[0]}")
        missing = [flop for flop in chained if flop not in self.flop_next]
        if missing:
            fail(f"{len(missing)} chained flops are no scan flops of the netlist, first {missing[0]}")

        # Observe points by frame
        outputs = [self.net_id[port] for port, direction in self.ports.items() if direction == "output"]
        scan_outputs = [self.net_id[port] for port in self.ports
                        if port.startswith("scan_out[") and self.ports[port] == "output"]
        self.observed = {SHIFT: set(scan_outputs), CAPTURE: set(), RESET: set()}
        for flop in chained:
            self.observed[SHIFT].add(self.flop_next[flop])
            if flop not in self.masked:
                self.observed[CAPTURE].add(self.flop_next[flop])
                self.observed[RESET].add(self.flop_next[flop])
        # A reset pattern's outputs follow the flops as they clear, which the
        # frame does not model, so only its unloaded flops are observed
        if args.observe_outputs:
            self.observed[CAPTURE].update(outputs)
        # Every flop, masked or off a chain, every output and SRAM input: the
        # points at which a fault is observable at all
        self.extended = set(self.flop_next.values()) | set(outputs) | set(self.sram_inputs)
        self.order = self.levelize()
        self.mark_clock_nets(args.pulse + args.held)

    def add_pin_faults(self, cell, outputs, inputs, gate_net, output_net):
        for pin in outputs:
            site = self.net_id[output_net]
            for value in (0, 1):
                self.faults.append((cell.name, pin, value, site, -1, -1, site))
        for position, pin in enumerate(inputs):
            if gate_net is None:
                continue
            offset = 1 if cell.kind in FLOP_CELLS else 0
            site = self.driver[gate_net][2][position + offset]
            for value in (0, 1):
                self.faults.append((cell.name, pin, value, -1, gate_net, position + offset, site))

    def levelize(self):
        waiting = [len(d[2]) if d[0] == "gate" else 0 for d in self.driver]
        ready = [i for i, count in enumerate(waiting) if count == 0]
        for net in ready:
            for next_net in self.fanout[net]:
                waiting[next_net] -= 1
                if waiting[next_net] == 0:
                    ready.append(next_net)
        if len(ready) != len(self.driver):
            fail("combinational loop")
        self.level = [0] * len(self.driver)
        for net in ready:
            if self.driver[net][0] == "gate":
                self.level[net] = 1 + max(self.level[i] for i in self.driver[net][2])
        return ready

    def mark_clock_nets(self, clocks):
        # Nets that carry a clock pulse, from the clock ports through buffers,
        # inverters, muxes and clock gates to the clock pins. The frame holds
        # a pulse as 1, so an inverter of the tree passes it unchanged, and
        # every clock pin must see an even number of inversions. A stuck-at 1
        # there stops the pulse as a stuck-at 0 does, so both count as no
        # pulse.
        type_of = {index: key for key, index in self.types.items()}
        polarity = {self.net_id[port]: 0 for port in self.ports if port.split("[")[0] in clocks}
        work = list(polarity)
        inverters = []
        while work:
            net = work.pop()
            for next_net in self.fanout[net]:
                key = type_of[self.driver[next_net][1]]
                positions = [i for i, n in enumerate(self.driver[next_net][2]) if n == net]
                if key in ("flop", "clock_gate"):
                    if positions != [4 if key == "flop" else 0]:
                        fail(f"clock net {self.net_name[net]} reaches {key} pins {positions}")
                    if polarity[net]:
                        fail(f"clock pin fed by inverted clock net {self.net_name[net]}")
                    if key == "flop":
                        continue
                    parity = 0
                elif key == "held_flop":
                    continue
                elif key.startswith("sg13g2_inv"):
                    parity = 1 - polarity[net]
                    inverters.append(next_net)
                elif key.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_mux2")):
                    parity = polarity[net]
                else:
                    fail(f"clock net {self.net_name[net]} reaches {key} at {self.net_name[next_net]}")
                if next_net in polarity:
                    if polarity[next_net] != parity:
                        fail(f"clock net {self.net_name[next_net]} reached with both polarities")
                    continue
                polarity[next_net] = parity
                work.append(next_net)
        self.clock_nets = set(polarity)
        if inverters:
            if "clock_inverter" not in self.types:
                self.types["clock_inverter"] = len(self.type_steps)
                self.type_steps.append(program(Expression("A").tree, ["A"]))
                self.type_arity.append(1)
            for net in inverters:
                self.driver[net] = ("gate", self.types["clock_inverter"], self.driver[net][2])
        self.clock_inverters = len(inverters)

    def write(self, path):
        with open(path, "w") as out:
            out.write(f"nets {len(self.net_name)}\n")
            for index, steps in enumerate(self.type_steps):
                flat = " ".join(f"{op} {a} {b}" for op, a, b in steps)
                out.write(f"type {index} {self.type_arity[index]} {len(steps)} {flat}\n")
            for net, driver in enumerate(self.driver):
                if driver[0] == "source":
                    out.write(f"source {net} {driver[1]}\n")
                else:
                    out.write(f"gate {net} {driver[1]} {len(driver[2])} {' '.join(map(str, driver[2]))}\n")
            for frame, nets in self.observed.items():
                for net in sorted(nets):
                    out.write(f"observe {frame} {net}\n")
            for number, (name, pin, value, stem, gate_net, position, site) in enumerate(self.faults):
                effective = 0 if site in self.clock_nets else value
                out.write(f"fault {stem} {gate_net} {position} {effective}\n")
        self.random_sources = [net for net, d in enumerate(self.driver) if d[0] == "source" and d[1] == RANDOM]


# ------------------------------------------------------------------------------
# Structural classes
# ------------------------------------------------------------------------------
def constants(model, frame=None):
    # Values fixed by tie cells alone (no frame), or by ties and the pins
    # that the frame holds, with every other port and every flop unknown
    held = {SCAN_EN: 1 if frame == SHIFT else 0, SCAN_MODE: 1, RESET_N: 0 if frame == RESET else 1,
            PULSE: 0 if frame == RESET else 1, HELD_CLOCK: 0}
    sram = set(model.sram_outputs)
    value = [None] * len(model.driver)
    for net in model.order:
        driver = model.driver[net]
        if driver[0] == "source":
            if net in sram:
                continue
            if driver[1] in (ZERO, ONE):
                value[net] = 1 if driver[1] == ONE else 0
            elif frame is not None:
                value[net] = held.get(driver[1])
            continue
        value[net] = evaluate_partial(model.type_steps[driver[1]], [value[i] for i in driver[2]])
    return value


def live(model, value, observed):
    # Nets whose change can reach an observed net: on the way, each gate's
    # output must follow the net with the frame's constants on its other
    # inputs
    reached = set(observed)

    def passes(net, gate):
        inputs = [value[i] for i in model.driver[gate][2]]
        results = set()
        for bit in (0, 1):
            trial = [bit if i == net else v for i, v in zip(model.driver[gate][2], inputs)]
            results.add(evaluate_partial(model.type_steps[model.driver[gate][1]], trial))
        return len(results) > 1 or None in results

    for net in reversed(model.order):
        if net in reached:
            continue
        if any(next_net in reached and passes(net, next_net) for next_net in model.fanout[net]):
            reached.add(net)
    return reached


def evaluate_partial(steps, inputs):
    registers = list(inputs)
    for op, a, b in steps:
        x = registers[a]
        y = registers[b] if b >= 0 else None
        if op == OP_AND:
            result = 0 if 0 in (x, y) else (1 if x == 1 and y == 1 else None)
        elif op == OP_OR:
            result = 1 if 1 in (x, y) else (0 if x == 0 and y == 0 else None)
        elif op == OP_XOR:
            result = None if x is None or y is None else x ^ y
        elif op == OP_NOT:
            result = None if x is None else 1 - x
        else:
            result = 1 if op == OP_ONE else 0
        registers.append(result)
    return registers[-1]


def reaches(model, targets):
    # Nets from which a path leads to any target net
    reached = set(targets)
    for net in reversed(model.order):
        if net in reached:
            continue
        if any(next_net in reached for next_net in model.fanout[net]):
            reached.add(net)
    return reached


# ------------------------------------------------------------------------------
# SAT on a fault's cone
# ------------------------------------------------------------------------------
class Solver:
    def __init__(self, model, budget):
        from pysat.solvers import Solver as PySolver
        self.model = model
        self.budget = budget
        self.solver = PySolver(name="cadical153")
        self.count = 0
        self.true = self.new()
        self.solver.add_clause([self.true])
        self.literal = [0] * len(model.driver)
        for net in model.order:
            driver = model.driver[net]
            if driver[0] == "source":
                kind = driver[1]
                if kind == ZERO and net not in model.sram_outputs:
                    self.literal[net] = -self.true
                elif kind == ONE:
                    self.literal[net] = self.true
                else:
                    self.literal[net] = self.new()
                continue
            self.literal[net] = self.encode(driver[1], [self.literal[i] for i in driver[2]])
        self.assumption = {}
        for net, driver in enumerate(model.driver):
            if driver[0] == "source" and driver[1] in (SCAN_EN, SCAN_MODE, RESET_N, PULSE, HELD_CLOCK):
                self.assumption.setdefault(driver[1], []).append(self.literal[net])

    def new(self):
        self.count += 1
        return self.count

    def encode(self, type_index, inputs):
        registers = list(inputs)
        add = self.solver.add_clause
        for op, a, b in self.model.type_steps[type_index]:
            x = registers[a]
            y = registers[b] if b >= 0 else None
            if op == OP_NOT:
                registers.append(-x)
                continue
            if op in (OP_ZERO, OP_ONE):
                registers.append(self.true if op == OP_ONE else -self.true)
                continue
            c = self.new()
            if op == OP_AND:
                add([-c, x]); add([-c, y]); add([c, -x, -y])
            elif op == OP_OR:
                add([c, -x]); add([c, -y]); add([-c, x, y])
            else:
                add([-c, x, y]); add([-c, -x, -y]); add([c, -x, y]); add([c, x, -y])
            registers.append(c)
        return registers[-1]

    def frame(self, frame):
        values = {SCAN_EN: 0, SCAN_MODE: 1, RESET_N: 0 if frame == RESET else 1,
                  PULSE: 0 if frame == RESET else 1, HELD_CLOCK: 0}
        literals = []
        for kind, value in values.items():
            literals += [l if value else -l for l in self.assumption.get(kind, [])]
        return literals

    def cone(self, fault):
        name, pin, value, stem, gate_net, position, site = fault
        start = stem if stem >= 0 else gate_net
        cone = {start}
        level = self.model.level
        for net in sorted_nets(self.model, start):
            cone.add(net)
        return start, sorted(cone, key=lambda n: level[n])

    def test(self, fault, frames, free):
        # Returns (frame, model) for a test, ("untestable", free test found),
        # or ("aborted", None)
        model = self.model
        name, pin, value, stem, gate_net, position, site = fault
        if site in model.clock_nets:
            value = 0
        stuck = self.true if value else -self.true
        start, cone = self.cone(fault)
        faulty = {}
        for net in cone:
            driver = model.driver[net]
            if net == stem:
                faulty[net] = stuck
                continue
            if driver[0] != "gate":
                continue
            inputs = [faulty.get(i, self.literal[i]) for i in driver[2]]
            if net == gate_net:
                inputs[position] = stuck
            faulty[net] = self.encode(driver[1], inputs)
        differences = {}
        for net in cone:
            if net in model.extended or any(net in model.observed[f] for f in model.observed):
                if net not in faulty:
                    continue
                d = self.new()
                g, f = self.literal[net], faulty[net]
                self.solver.add_clause([-d, g, f]); self.solver.add_clause([-d, -g, -f])
                differences[net] = d
        selectors = {}
        for key, nets in ((CAPTURE, model.observed[CAPTURE]), (RESET, model.observed[RESET]), ("free", model.extended)):
            s = self.new()
            self.solver.add_clause([-s] + [d for net, d in differences.items() if net in nets])
            selectors[key] = s
        try:
            for frame in frames:
                result = self.solve([selectors[frame]] + self.frame(frame))
                if result is None:
                    return "aborted", None
                if result:
                    return frame, self.solver.get_model()
            if not free:
                return "untestable", None
            result = self.solve([selectors["free"]])
            if result is None:
                return "aborted", None
            return "untestable", bool(result)
        finally:
            for s in selectors.values():
                self.solver.add_clause([-s])

    def solve(self, assumptions):
        self.solver.conf_budget(self.budget)
        return self.solver.solve_limited(assumptions=assumptions)


def sorted_nets(model, start):
    seen = {start}
    work = [start]
    while work:
        net = work.pop()
        for next_net in model.fanout[net]:
            if next_net not in seen:
                seen.add(next_net)
                work.append(next_net)
    return seen


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
class Simulator:
    def __init__(self, binary, model_path, threads, log):
        self.process = subprocess.Popen([binary, model_path, str(threads)], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True)
        self.log = log
        self.reply()

    def reply(self):
        line = self.process.stdout.readline()
        if not line:
            fail(f"fault simulator stopped (exit {self.process.wait()})")
        self.log(line.rstrip())
        return line

    def command(self, text):
        self.process.stdin.write(text + "\n")
        self.process.stdin.flush()
        return self.reply()

    def status(self, path):
        self.command(f"status {path}")
        return [tuple(int(x) for x in line.split()) for line in open(path)]

    def close(self):
        self.process.stdin.close()
        if self.process.wait() != 0:
            fail("fault simulator failed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", nargs="+", action="append", default=[],
                        help="chain list, then the instance prefixes its flops take (none for the level itself)")
    parser.add_argument("--mask", nargs="*", default=[], help="regular expressions of masked flops")
    parser.add_argument("--pulse", nargs="*", default=[], help="clock ports that carry the scan clock")
    parser.add_argument("--held", nargs="*", default=[], help="clock ports held at 0")
    parser.add_argument("--observe-outputs", action="store_true")
    parser.add_argument("--reset-patterns", type=int, default=0,
                        help="every Nth random block asserts rst_n in the capture cycle (0: none)")
    parser.add_argument("--chain-blocks", type=int, default=4)
    parser.add_argument("--random-blocks", type=int, default=64)
    parser.add_argument("--stall", type=int, default=4)
    parser.add_argument("--sat-budget", type=int, default=20000)
    parser.add_argument("--sat-limit", type=int, default=0, help="at most this many faults go to SAT (0: all)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--faultsim", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.chains = [(entry[0], entry[1:] or [""]) for entry in args.chains]
    args.chains = [(path, ["" if p == "-" else p for p in prefixes]) for path, prefixes in args.chains]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "arguments.json"), "w") as out:
        json.dump(vars(args), out, indent=1)
    log_file = open(os.path.join(args.out, "atpg.log"), "w")
    started = time.time()

    def log(text):
        line = f"[{time.time() - started:7.1f} s] {text}"
        print(line, flush=True)
        log_file.write(line + "\n")
        log_file.flush()

    model = Model(args)
    log(f"{args.top}: {len(model.cells)} cells, {len(model.flop_next)} flops, {len(model.chained)} chained, "
        f"{len(model.masked)} masked, {len(model.sram_outputs)} SRAM outputs, {len(model.faults)} faults")
    log(f"nets {len(model.net_name)}, clock nets {len(model.clock_nets)} ({model.clock_inverters} inverters), "
        f"levels {max(model.level) + 1}")

    # SRAM read data reach only masked registers and SRAM inputs, but where
    # scan mode holds a net constant (the pointer state term of the overhead
    # read enable), or holds a gate's other inputs so that the gate's output
    # does not follow the net whatever its unheld inputs are
    capture_constant = constants(model, CAPTURE)
    def cone(follow):
        found = set()
        work = list(model.sram_outputs)
        while work:
            net = work.pop()
            for next_net in model.fanout[net]:
                if next_net not in found and follow(net, next_net):
                    found.add(next_net)
                    work.append(next_net)
        return found

    def follows(net, gate_net):
        if capture_constant[gate_net] is not None:
            return False
        driver = model.driver[gate_net]
        if driver[0] == "source":
            return True
        inputs = driver[2]
        held = [capture_constant[i] for i in inputs]
        free = sorted({i for i, value in zip(inputs, held) if value is None and i != net})
        if len(free) > 8:
            return True
        for combination in range(1 << len(free)):
            chosen = {free_net: (combination >> bit) & 1 for bit, free_net in enumerate(free)}
            results = set()
            for bit in (0, 1):
                trial = [bit if i == net else chosen.get(i, value) for i, value in zip(inputs, held)]
                results.add(evaluate_partial(model.type_steps[driver[1]], trial))
            if len(results) > 1 or None in results:
                return True
        return False

    from_sram = cone(follows)
    sram_cone = cone(lambda net, next_net: True) | set(model.sram_outputs)
    leaks = sorted(from_sram & (model.observed[CAPTURE] | model.observed[RESET]))
    if leaks:
        fail(f"SRAM read data reach {len(leaks)} observed points, first {model.net_name[leaks[0]]}")
    log(f"SRAM read data reach no observed point ({len(from_sram & set(model.flop_next.values()))} masked flops)")

    model_path = os.path.join(args.out, "model.txt")
    model.write(model_path)

    # Structural classes
    constant = constants(model)
    observable = reaches(model, model.observed[SHIFT] | model.observed[CAPTURE] | model.observed[RESET])
    extended = reaches(model, model.extended)
    frames = [CAPTURE] + ([RESET] if args.reset_patterns else [])
    held = {frame: constants(model, frame) for frame in frames + [SHIFT]}
    reachable = {frame: live(model, held[frame], model.observed[frame]) for frame in frames + [SHIFT]}
    for name, reset_net in model.held_flops:
        for frame in frames + [SHIFT]:
            if held[frame][reset_net] != 0:
                fail(f"{name} is off the chains but its reset is not held low in every frame")
    if model.held_flops:
        log(f"{len(model.held_flops)} flops off the chains, held in reset in every frame")
    classes = [None] * len(model.faults)
    blocked = set()
    for number, fault in enumerate(model.faults):
        name, pin, value, stem, gate_net, position, site = fault
        start = stem if stem >= 0 else gate_net
        if constant[site] == value:
            classes[number] = "TI"
        elif start not in extended:
            classes[number] = "UU"
        else:
            # Untestable in every frame, the chain test's included: the frame
            # holds the site at the stuck value, or the site is free there and
            # every path from it is held by a constant
            if site in model.clock_nets:
                value = 0
            possible = False
            for frame in frames + [SHIFT]:
                fixed = held[frame]
                if fixed[site] == value:
                    continue
                if fixed[site] is None and (fixed[start] is not None or start not in reachable[frame]):
                    continue
                possible = True
                break
            if not possible:
                blocked.add(number)
                classes[number] = "AU"
    log(f"structural classes: {sum(c == 'TI' for c in classes)} tied, {sum(c == 'UU' for c in classes)} unused, "
        f"{len(blocked)} untestable in the frames")

    # Chain test and random capture patterns
    simulator = Simulator(args.faultsim, model_path, args.threads, log)
    simulator.command(f"chain {args.chain_blocks} {args.seed}")
    random_path = os.path.join(args.out, "patterns_random.txt")
    simulator.command(f"random {args.random_blocks} {args.seed + 1} {args.stall} {args.reset_patterns} {random_path}")
    status = simulator.status(os.path.join(args.out, "status.txt"))
    random_count = sum(1 for _ in open(random_path))

    # SAT on every fault still open
    from pysat.solvers import Solver as _  # noqa: F401  (fails early without the package)
    solver = Solver(model, args.sat_budget)
    sat_path = os.path.join(args.out, "patterns_sat.txt")
    kept_path = os.path.join(args.out, "patterns_sat_kept.txt")
    open(kept_path, "w").close()
    generator = random.Random(args.seed)
    position_of = {net: i for i, net in enumerate(model.random_sources)}
    pending = []
    targeted = {}
    untestable = {}
    aborted = set()
    mismatched = []
    open_faults = [i for i, (state, _) in enumerate(status) if state == 0 and classes[i] is None]
    generator.shuffle(open_faults)
    if args.sat_limit:
        open_faults = open_faults[:args.sat_limit]
    log(f"SAT on {len(open_faults)} open faults")
    total_kept = 0
    checked = 0

    def flush():
        nonlocal status, total_kept
        if not pending:
            return
        with open(sat_path, "w") as out:
            for kind, bits in pending:
                out.write(f"{kind} {bits}\n")
        reply = simulator.command(f"patterns {sat_path} {random_count + total_kept} {sat_path}.kept")
        with open(kept_path, "a") as out:
            text = open(f"{sat_path}.kept").read()
            out.write(text)
            total_kept += text.count("\n")
        status = simulator.status(os.path.join(args.out, "status.txt"))
        for number in list(targeted):
            if status[number][0] == 0:
                mismatched.append(number)
        targeted.clear()
        pending.clear()

    for number in open_faults:
        if status[number][0] != 0:
            continue
        checked += 1
        if checked % 2000 == 0:
            solver = Solver(model, args.sat_budget)
        verdict, result = solver.test(model.faults[number], frames, True)
        if verdict in (CAPTURE, RESET):
            values = set(lit for lit in result if abs(lit) <= solver.count)
            bits = []
            for net in model.random_sources:
                literal = solver.literal[net]
                if literal in values:
                    bits.append("1")
                elif -literal in values:
                    bits.append("0")
                else:
                    bits.append(generator.choice("01"))
            pending.append(("reset" if verdict == RESET else "capture", "".join(bits)))
            targeted[number] = verdict
            if len(pending) == 256:
                flush()
        elif verdict == "untestable":
            untestable[number] = result
        else:
            aborted.add(number)
        if checked % 500 == 0:
            log(f"SAT {checked} faults: {len(untestable)} untestable, {len(aborted)} aborted")
    flush()
    simulator.close()
    log(f"SAT done: {checked} faults tried, {len(untestable)} untestable, {len(aborted)} aborted, "
        f"{len(mismatched)} targeted faults the simulator did not confirm")
    # The SAT search leaves the SRAM read data free, the simulator reads them
    # as 0. A fault that lifts scan mode's hold on that data can be detected
    # only with a chosen read word, which no test controls: it stays not
    # detected. Any other disagreement is a fault of the model.
    exposing = []
    for number in mismatched:
        site = model.faults[number][6]
        if site in sram_cone or any(next_net in sram_cone for next_net in model.fanout[site]):
            exposing.append(number)
            aborted.add(number)
    mismatched = [number for number in mismatched if number not in exposing]
    if exposing:
        log(f"{len(exposing)} targeted faults expose SRAM read data and stay not detected")
        for number in exposing[:10]:
            name, pin, value, *_ = model.faults[number]
            log(f"  exposes SRAM read data: {name}/{pin} stuck-at {value}")
    if mismatched:
        for number in mismatched[:10]:
            name, pin, value, *_ = model.faults[number]
            log(f"  not confirmed: {name}/{pin} stuck-at {value}")
        fail("SAT tests that the fault simulator does not confirm")

    # Classes
    for number, (state, pattern) in enumerate(status):
        if classes[number]:
            continue
        if state == 1:
            classes[number] = "DC"
        elif state == 2:
            classes[number] = "DT"
        elif state == 3:
            classes[number] = "DR"
        elif number in untestable:
            classes[number] = "AU" if untestable[number] else "UR"
        else:
            classes[number] = "ND"

    counts = {key: 0 for key in CLASS_NAMES}
    for item in classes:
        counts[item] += 1
    total = len(classes)
    excluded = counts["UU"] + counts["TI"] + counts["UR"]
    detected = counts["DC"] + counts["DT"] + counts["DR"]
    testable = total - excluded
    coverage = 100.0 * detected / testable if testable else 0.0
    patterns = random_count + total_kept

    # Reasons for the untestable faults, by where their effect can go and
    # which held pin stops it
    sram_reach = reaches(model, set(model.sram_inputs))
    masked_next = {model.flop_next[f] for f in model.masked}
    masked_reach = reaches(model, masked_next)
    outputs = {model.net_id[p] for p, d in model.ports.items() if d == "output"}
    output_reach = reaches(model, outputs)
    reset_pins = {model.driver[model.flop_next[f]][2][5] for f in model.flop_next}
    reset_network = reaches(model, reset_pins) - set(model.flop_q.values())
    kinds = {cell.name: cell.kind for cell in model.cells}
    reasons = {}
    for number, item in enumerate(classes):
        if item != "AU":
            continue
        name, pin, value, stem, gate_net, position, site = model.faults[number]
        start = stem if stem >= 0 else gate_net
        if gate_net in masked_next and position == 1:
            reason = "D pins of the masked registers (SRAM read data)"
        elif start not in observable:
            if start in masked_reach:
                reason = "observable only at masked registers or SRAM inputs"
            elif start in output_reach and start not in sram_reach:
                reason = "observable only at outputs that the tester does not strobe"
            elif kinds[name] in ("sg13g2_tielo", "sg13g2_tiehi"):
                reason = "observable only at SRAM inputs, tie cells"
            else:
                reason = "observable only at SRAM inputs, logic"
        elif site in reset_network or (gate_net in set(model.flop_next.values()) and position == 5):
            reason = "reset network"
        elif site in model.clock_nets:
            reason = "clock network"
        else:
            reason = "blocked by scan_mode or scan_en"
        reasons[reason] = reasons.get(reason, 0) + 1

    # Fault list and patterns
    with open(os.path.join(args.out, "faults.txt"), "w") as out:
        out.write("# instance pin stuck-at class pattern\n")
        for number, (name, pin, value, *_) in enumerate(model.faults):
            pattern = status[number][1] if classes[number] in ("DT", "DR") else -1
            out.write(f"{name} {pin} {value} {classes[number]} {pattern}\n")
    with open(os.path.join(args.out, "patterns.txt"), "w") as out:
        out.write("# sources " + " ".join(model.net_name[n] for n in model.random_sources) + "\n")
        for path in (random_path, kept_path):
            out.write(open(path).read())

    report = [f"level {args.top}", f"netlists {' '.join(args.netlist)}",
              f"cells {len(model.cells)}", f"flops {len(model.flop_next)}, chained {len(model.chained)}, masked {len(model.masked)}",
              f"faults {total} (both stuck-at values on every cell pin)",
              f"patterns {patterns} (random {random_count}, SAT {total_kept}), reset patterns every {args.reset_patterns or 'none'}",
              f"seed {args.seed}, threads {args.threads}, time {time.time() - started:.1f} s", ""]
    for key, text in CLASS_NAMES.items():
        report.append(f"{key}  {counts[key]:8d}  {text}")
    report.append("")
    for reason, count in sorted(reasons.items()):
        report.append(f"AU  {count:8d}  {reason}")
    report.append("")
    report.append(f"testable {testable}, detected {detected}")
    report.append(f"FIGURE test_coverage {coverage:.2f}")
    report.append(f"FIGURE fault_coverage {100.0 * detected / total:.2f}")
    text = "\n".join(report) + "\n"
    open(os.path.join(args.out, "report.txt"), "w").write(text)
    print(text)
    log_file.write(text)


if __name__ == "__main__":
    main()
