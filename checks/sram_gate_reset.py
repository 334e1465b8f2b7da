# ==============================================================================
# sram_gate_reset.py
# Reset inputs of SRAM enable gates in scan mode
# ==============================================================================

import argparse
import os
import re
import sys

sys.setrecursionlimit(100000)

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
MACRO    = re.compile(r"^RM_IHPSG13_\w+$")
ENABLE   = re.compile(r"^[AB]_MEN$")


def fail(message):
    sys.exit(f"{os.path.splitext(os.path.basename(sys.argv[0]))[0]}: {message}")


# ------------------------------------------------------------------------------
# Three-valued logic, None for unknown
# ------------------------------------------------------------------------------
def logic_not(a):
    return None if a is None else 1 - a


def logic_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else None


def logic_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else None


def logic_xor(a, b):
    return None if a is None or b is None else a ^ b


def compile_function(text):
    tokens = re.findall(r"\w+|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            return lambda values: logic_not(operand(values))
        if token == "(":
            inner = sum_of()
            if take() != ")":
                fail(f"unread function {text}")
            result = inner
        elif token in ("0", "1"):
            result = lambda values, constant=int(token): constant
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            result = lambda values, name=token: values(name)
        else:
            fail(f"unread function {text}")
        while peek() == "'":
            take()
            result = lambda values, operand=result: logic_not(operand(values))
        return result

    def product():
        result = primary()
        while peek() in ("*", "&"):
            take()
            right = primary()
            result = lambda values, left=result, right=right: logic_and(left(values), right(values))
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            right = product()
            result = lambda values, left=result, right=right: logic_xor(left(values), right(values))
        return result

    def sum_of():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            result = lambda values, left=result, right=right: logic_or(left(values), right(values))
        return result

    function = sum_of()
    if position != len(tokens):
        fail(f"unread function {text}")
    return function


# ------------------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------------------
class Library:
    def __init__(self, paths):
        self.outputs = {}
        self.clears = {}
        self.clear_pins = {}
        self.buffers = {}
        for path in paths:
            try:
                text = open(path).read()
            except OSError as error:
                fail(f"{path}: {error.strerror}")
            starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
            for number, start in enumerate(starts):
                body = text[start.end():starts[number + 1].start() if number + 1 < len(starts) else len(text)]
                self.read_cell(start.group(1), body)

    def pin_of_output(self, cell):
        pins = list(self.outputs.get(cell, {}))
        if len(pins) != 1:
            fail(f"{cell} has {len(pins)} outputs")
        return pins[0]

    def read_cell(self, cell, body):
        outputs = {}
        inputs = set()
        pins = list(re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M))
        for number, pin in enumerate(pins):
            block = body[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
            if direction and direction.group(1) == "output":
                outputs[pin.group(1)] = function.group(1) if function else None
            elif direction and direction.group(1) == "input":
                inputs.add(pin.group(1))
        clear = re.search(r"\bclear\s*:\s*\"([^\"]*)\"", body)
        if re.search(r"^\s*ff\s*\(", body, re.M):
            self.clears[cell] = compile_function(clear.group(1)) if clear else None
            self.clear_pins[cell] = set(re.findall(r"[A-Za-z_]\w*", clear.group(1))) if clear else set()
        if len(outputs) == 1 and list(outputs.values())[0] in inputs:
            self.buffers[cell] = list(outputs.values())[0]
        self.outputs[cell] = {}
        for pin, function in outputs.items():
            if function is None or re.search(r"\bIQN?\b|int_", function):
                self.outputs[cell][pin] = function
            else:
                self.outputs[cell][pin] = compile_function(function)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, library):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        self.path = path
        self.library = library
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), match.group(2).strip().lstrip("\\")
            if cell == "module":
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = (cell, pins)
            outputs = library.outputs.get(cell, {})
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def flop(self, name):
        return self.cells[name][0] in self.library.clears

    def instance(self, name):
        """A cell by its name, with or without the suffix after $"""
        found = [cell for cell in self.cells if name in (cell, cell.split("$")[0])]
        # A tie cell named after the flop it serves shares the name
        if len(found) > 1:
            found = [cell for cell in found if any(pin not in self.library.outputs.get(self.cells[cell][0], {})
                                                   for pin in self.cells[cell][1])]
        if len(found) != 1:
            fail(f"instance {name} found {len(found)} times in {self.path}")
        return found[0]

    def output(self, name):
        cell, pins = self.cells[name]
        nets = [net for pin, net in pins.items() if pin in self.library.outputs.get(cell, {})]
        return nets[0] if len(nets) == 1 else None

    def source(self, net):
        """The net behind a chain of buffers"""
        while net in self.driver and self.cells[self.driver[net][0]][0] in self.library.buffers:
            cell, pins = self.cells[self.driver[net][0]]
            net = pins.get(self.library.buffers[cell])
        return net

    def sinks(self, net):
        """Cell pins that a net reaches through buffers"""
        found = []
        for name, pin in self.loads.get(net, []):
            if self.cells[name][0] in self.library.buffers and self.output(name):
                found += self.sinks(self.output(name))
            else:
                found.append((name, pin))
        return found


# ------------------------------------------------------------------------------
# Evaluation
# ------------------------------------------------------------------------------
class Scenario:
    """Net values for fixed pins, with every flop in reset at 0 and every
    other flop, input and black-box output unknown"""

    def __init__(self, netlist, pins, reset_leaves):
        self.netlist = netlist
        self.pins = pins
        self.reset_leaves = reset_leaves
        self.in_reset = set()
        while True:
            self.values = {}
            found = {name for name in netlist.cells if netlist.flop(name) and self.flop_in_reset(name)}
            if found == self.in_reset:
                break
            self.in_reset = found

    def flop_in_reset(self, name):
        cell, pins = self.netlist.cells[name]
        clear = self.netlist.library.clears[cell]
        return clear is not None and clear(lambda pin: self.net(pins.get(pin))) == 1

    def net(self, net):
        if net is None:
            return None
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            value = 0
        elif net in ("1'b1", "1'h1"):
            value = 1
        elif net in self.pins:
            value = self.pins[net]
        elif net not in self.netlist.driver:
            value = None
        else:
            name, pin = self.netlist.driver[net]
            cell, pins = self.netlist.cells[name]
            function = self.netlist.library.outputs[cell][pin]
            if name in self.reset_leaves:
                value = self.reset_leaves[name]
            elif self.netlist.flop(name):
                value = {"IQ": 0, "IQN": 1}.get(function) if name in self.in_reset else None
            elif callable(function):
                value = function(lambda input_pin: self.net(pins.get(input_pin)))
            else:
                value = None
        self.values[net] = value
        return value


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------
def cone(netlist, net, seen=None):
    """Cells behind a net, up to flops, inputs and black boxes"""
    seen = set() if seen is None else seen
    if net not in netlist.driver:
        return seen
    name, _ = netlist.driver[net]
    if name in seen:
        return seen
    seen.add(name)
    if not netlist.flop(name):
        cell, pins = netlist.cells[name]
        for pin, input_net in pins.items():
            if pin not in netlist.library.outputs[cell]:
                cone(netlist, input_net, seen)
    return seen


def leaves(netlist, net, found=None, seen=None):
    found = set() if found is None else found
    seen = set() if seen is None else seen
    if net in seen:
        return found
    seen.add(net)
    if net not in netlist.driver:
        found.add(net)
        return found
    name, _ = netlist.driver[net]
    cell, pins = netlist.cells[name]
    if netlist.flop(name):
        found.add(name)
        return found
    for pin, input_net in pins.items():
        if pin not in netlist.library.outputs[cell]:
            leaves(netlist, input_net, found, seen)
    return found


# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------
class ResetInputs:
    """Where a net of the reset network enters the logic of an enable"""

    def __init__(self, netlist, reset="rst_n", scan_mode="scan_mode", synchronizer=r"reset_sync\.stage\d"):
        self.netlist = netlist
        self.reset = reset
        self.synchronizers = {name for name in netlist.cells
                              if netlist.flop(name) and re.search(synchronizer, name)}
        if not self.synchronizers:
            fail(f"no flop matches {synchronizer}")
        self.reset_nets = {reset, scan_mode, "1'b0", "1'b1"}

        # Functional mode out of reset, and scan mode with rst_n low and high
        self.released = Scenario(netlist, {reset: 1, scan_mode: 0}, {name: 1 for name in self.synchronizers})
        self.scan = {level: Scenario(netlist, {reset: level, scan_mode: 1}, {}) for level in (0, 1)}

    def reset_only(self, net):
        return leaves(self.netlist, net) <= self.reset_nets | self.synchronizers

    def carries_reset(self, net):
        return self.reset_only(net) and bool(leaves(self.netlist, net) & ({self.reset} | self.synchronizers))

    def entries(self, net):
        """Gate inputs in the cone of a net that carry the reset into logic that does not"""
        netlist = self.netlist
        found = []
        for name in sorted(cone(netlist, net)):
            cell, pins = netlist.cells[name]
            if netlist.flop(name):
                continue
            output_nets = [output for pin, output in pins.items() if pin in netlist.library.outputs[cell]]
            if all(self.reset_only(output) for output in output_nets):
                continue
            for pin, input_net in sorted(pins.items()):
                if (pin not in netlist.library.outputs[cell] and input_net not in self.reset_nets
                        and self.carries_reset(input_net)):
                    found.append((name, pin, input_net))
        return found

    def sites(self, gate, pin, net):
        """A reset input, or where a term that scan mode holds constant merges
        the reset with the scan gating, the pins behind that term that carry
        the reset"""
        netlist = self.netlist
        constant = self.scan[0].net(net) is not None and self.scan[0].net(net) == self.scan[1].net(net)
        if not constant or net not in netlist.driver:
            return [(gate, pin, net)]
        name, _ = netlist.driver[net]
        cell, pins = netlist.cells[name]
        if netlist.flop(name):
            return [(gate, pin, net)]
        found = []
        for input_pin, input_net in sorted(pins.items()):
            if (input_pin not in netlist.library.outputs[cell] and input_net not in self.reset_nets
                    and self.carries_reset(input_net)):
                found += self.sites(name, input_pin, input_net)
        return found

    def inactive(self, net):
        return self.released.net(net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--scan-mode", default="scan_mode")
    parser.add_argument("--synchronizer", default=r"reset_sync\.stage\d",
                        help="flops whose output counts as part of the reset network")
    parser.add_argument("--observer", default=r"enable_observe\.observed",
                        help="flops whose D input observes the enable gates")
    args = parser.parse_args()

    library = Library(args.liberty)
    netlist = Netlist(args.netlist, library)
    check_cells(netlist)
    inputs = ResetInputs(netlist, args.reset, args.scan_mode, args.synchronizer)
    scan = inputs.scan
    print(f"sram_gate_reset: {args.netlist}, {len(inputs.synchronizers)} synchronizer flops, "
          f"{len(scan[0].in_reset)} flops in reset with {args.reset} low in scan mode")

    # A net's value with one cell pin held, the pin inside the net's reset logic
    def forced(scenario, net, site, value):
        if net not in netlist.driver or not inputs.reset_only(net):
            return scenario.net(net)
        name, pin = netlist.driver[net]
        cell, pins = netlist.cells[name]
        if netlist.flop(name):
            return scenario.net(net)
        function = library.outputs[cell][pin]
        return function(lambda input_pin: value if (name, input_pin) == site
                        else forced(scenario, pins.get(input_pin), site, value))

    def gate_output(scenario, gate, site, value):
        cell, pins = netlist.cells[gate]
        results = []
        for pin, function in library.outputs[cell].items():
            if callable(function):
                results.append(function(lambda input_pin: value if (gate, input_pin) == site
                                        else forced(scenario, pins.get(input_pin), site, value)))
        return results

    excitable = 0
    sites_seen = 0
    gates_seen = set()
    for macro, macro_pin, enable_net in enable_roots(netlist, args.observer):
        entries = inputs.entries(enable_net)
        if not entries:
            fail(f"{macro}/{macro_pin}: no gate input found on the reset network")
        for gate, gate_pin, _ in entries:
            if (gate, gate_pin) in gates_seen:
                print(f"{macro}/{macro_pin}: enable gate {gate}, reset input {gate_pin}, as above")
                continue
            gates_seen.add((gate, gate_pin))
            gate_cell, gate_pins = netlist.cells[gate]
            registers = set()
            for other_pin, other_net in gate_pins.items():
                if other_pin != gate_pin and other_pin not in library.outputs[gate_cell]:
                    registers |= leaves(netlist, other_net)
            flops = {leaf for leaf in registers if leaf in netlist.cells and netlist.flop(leaf)}
            others = sorted(registers - flops - inputs.reset_nets)
            held = sorted(flop for flop in flops if flop in scan[0].in_reset)
            print(f"{macro}/{macro_pin}: enable gate {gate} ({gate_cell}), reset input {gate_pin}")
            print(f"  enable side: {len(flops)} registers, {len(held)} of them in reset at 0 with "
                  f"{args.reset} low; other sources: {', '.join(others) if others else 'none'}")
            if len(flops) <= 8:
                print(f"  enable registers: {', '.join(sorted(flops))}")
            for flop in sorted(flops - set(held)):
                print(f"  enable register not in reset: {flop}")
            for name, pin, net in inputs.sites(gate, gate_pin, gate_pins[gate_pin]):
                sites_seen += 1
                stuck = inputs.inactive(net)
                if stuck is None:
                    fail(f"{name}/{pin}: inactive level unknown")
                same_everywhere = True
                for level in (0, 1):
                    value = scan[level].net(net)
                    normal = gate_output(scan[level], gate, None, None)
                    faulty = gate_output(scan[level], gate, (name, pin), stuck)
                    same = value == stuck or (None not in normal and normal == faulty)
                    same_everywhere &= same
                    shown = "X" if value is None else value
                    outputs = ", ".join("X" if item is None else str(item) for item in normal)
                    if same:
                        verdict = "unchanged"
                    elif None not in normal + faulty:
                        verdict = "CHANGED to " + ", ".join(str(item) for item in faulty)
                    else:
                        verdict = "NOT proved unchanged"
                    print(f"  {name}/{pin} stuck at {stuck}, {args.reset} {level} in scan mode: pin at {shown}, "
                          f"gate output {outputs}, {verdict}")
                if not same_everywhere:
                    excitable += 1
    if excitable:
        print(f"SRAM GATE RESET: {excitable} of {sites_seen} reset inputs can change their gate's output in scan mode")
        sys.exit(1)
    print(f"SRAM GATE RESET UNEXCITABLE: none of the {sites_seen} reset inputs can change its gate's output "
          f"in scan mode")


def check_cells(netlist):
    unknown = sorted({cell for cell, _ in netlist.cells.values()
                      if cell.startswith("sg13g2_") and cell not in netlist.library.outputs})
    if unknown:
        fail(f"cells not in the library: {' '.join(unknown)}")


def enable_roots(netlist, observer=r"enable_observe\.observed"):
    """Each MEN pin, and the D pin of each observation register"""
    roots = []
    for name, (cell, pins) in sorted(netlist.cells.items()):
        if MACRO.match(cell):
            roots += [(name, pin, net) for pin, net in sorted(pins.items()) if ENABLE.match(pin)]
        elif netlist.flop(name) and re.search(observer, name):
            roots.append((name, "D", pins.get("D")))
    return roots


if __name__ == "__main__":
    main()
