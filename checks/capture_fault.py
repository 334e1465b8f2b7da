# ==============================================================================
# capture_fault.py
# Netlist copy with one cell pin tied
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sram_gate_reset import Library, Netlist, ResetInputs, check_cells, enable_roots


def fail(message):
    sys.exit(f"capture_fault: {message}")


# ------------------------------------------------------------------------------
# Gates found by their connections
# ------------------------------------------------------------------------------
def one(rule, found, netlist):
    if len(found) != 1:
        names = ", ".join(name + (f"/{pin}" if pin else "") for name, pin, _ in found)
        fail(f"{rule} found {len(found)} times in {netlist.path}{': ' + names if names else ''}")
    return found[0]


def pin_of(argument, rule):
    if "/" not in argument:
        fail(f"{rule}: expected INSTANCE/PIN")
    return argument.rsplit("/", 1)


def find_select(netlist, argument, rule):
    """The one cell on a synchronizer stage's output that reaches flop reset pins"""
    stage = netlist.instance(argument)
    output = netlist.output(stage)
    found = []
    for name in sorted({name for name, _ in netlist.sinks(output)}):
        net = netlist.output(name)
        if net is None or netlist.flop(name):
            continue
        clears = [(sink, pin) for sink, pin in netlist.sinks(net) if netlist.flop(sink)
                  and pin in netlist.library.clear_pins.get(netlist.cells[sink][0], ())]
        if clears:
            found.append((name, None, net))
    return one(rule, found, netlist)


def find_driver(netlist, argument, rule):
    """The cell behind the buffers that drive one pin"""
    instance, pin = pin_of(argument, rule)
    net = netlist.source(netlist.cells[netlist.instance(instance)][1].get(pin))
    if net not in netlist.driver:
        fail(f"{rule}: driven by no cell (net {net}) in {netlist.path}")
    return netlist.driver[net][0], None, net


def find_enable(netlist, argument, rule, inputs):
    """The reset input of the gate that enables an SRAM pin, taken ahead of
    one behind a term that scan mode holds constant"""
    instance, pin = pin_of(argument, rule)
    net = netlist.cells[netlist.instance(instance)][1].get(pin)
    direct, behind = [], []
    for entry in inputs.entries(net):
        sites = inputs.sites(*entry)
        (direct if sites == [entry] else behind).extend(sites)
    return one(rule, direct or behind, netlist)


def find_observe(netlist, argument, rule, inputs):
    """The reset input in an observation register's cone that enables no SRAM pin"""
    register = netlist.instance(argument)
    enables = set()
    for name, _, net in enable_roots(netlist):
        if name != register:
            enables |= {site[:2] for entry in inputs.entries(net) for site in inputs.sites(*entry)}
    found = [site for entry in inputs.entries(netlist.cells[register][1].get("D"))
             for site in inputs.sites(*entry) if site[:2] not in enables]
    return one(rule, found, netlist)


def find(netlist, rule, pin, value):
    """Instance, pin and value for a rule KIND=ARGUMENT, the pin given as
    output or reset and the value as inactive where the rule decides them"""
    kind, _, argument = rule.partition("=")
    level = None
    if kind == "select":
        name, found_pin, _ = find_select(netlist, argument, rule)
    elif kind == "driver":
        name, found_pin, _ = find_driver(netlist, argument, rule)
    elif kind in ("enable", "observe"):
        inputs = ResetInputs(netlist)
        finder = find_enable if kind == "enable" else find_observe
        name, found_pin, net = finder(netlist, argument, rule, inputs)
        level = inputs.inactive(net)
    else:
        fail(f"{rule}: no rule {kind}")

    cell = netlist.cells[name][0]
    if pin == "output":
        pin = netlist.library.pin_of_output(cell)
    elif pin == "reset":
        if found_pin is None:
            fail(f"{rule} finds a cell, not a reset input")
        pin = found_pin
    if value == "inactive":
        if level is None:
            fail(f"{rule}: inactive level of {name}/{pin} unknown")
        value = f"1'b{level}"
    print(f"capture_fault: {rule} is {name} ({cell}), pin {pin}, value {value}")
    return name, pin, value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--instance", help="instance name, without the escape or the cell suffix after $")
    target.add_argument("--net", help="the one cell whose pin --pin the net reaches")
    target.add_argument("--find", help="select=STAGE, driver=INSTANCE/PIN, enable=MACRO/PIN or observe=REGISTER")
    parser.add_argument("--liberty", nargs="+", help="cell functions, for --find")
    parser.add_argument("--pin", required=True, help="with --find also output, or reset for the reset input found")
    parser.add_argument("--value", required=True,
                        help="what the pin is tied to, such as 1'b0, or with --find inactive")
    parser.add_argument("--drive", action="store_true",
                        help="the pin is an output: leave it open and tie its net, every branch")
    parser.add_argument("--out", help="the netlist copy; without it the target is only reported")
    parser.add_argument("--gate-out", help="file that takes the instance name")
    args = parser.parse_args()

    if args.find:
        if not args.liberty:
            fail("--find needs --liberty")
        netlist = Netlist(args.netlist, Library(args.liberty))
        check_cells(netlist)
        args.instance, args.pin, args.value = find(netlist, args.find, args.pin, args.value)
    elif not args.out:
        fail("--out is needed unless --find")
    if not args.out:
        return

    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(f"{args.netlist}: {error.strerror}")

    starts = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
        name = match.group(2).lstrip("\\")
        if args.instance in (name, name.split("$")[0]):
            starts.append(match)
        elif args.net and match.group(1) != "module":
            block = text[match.end():text.find(");", match.end())]
            if re.search(r"\.\s*" + re.escape(args.pin) + r"\s*\(\s*" + re.escape(args.net) + r"\s*\)", block):
                starts.append(match)
    # A tie cell named after the flop it serves shares the name
    if len(starts) > 1:
        starts = [start for start in starts
                  if re.search(r"\.\s*" + re.escape(args.pin) + r"\s*\(", text[start.end():text.find(");", start.end())])]
    if len(starts) != 1:
        fail(f"{args.instance or 'pin ' + args.pin + ' on net ' + args.net} found {len(starts)} times in {args.netlist}")
    start = starts[0]
    args.instance = start.group(2).lstrip("\\")
    end = text.find(");", start.end())
    block = text[start.end():end]

    pins = list(re.finditer(r"\.\s*" + re.escape(args.pin) + r"\s*\(", block))
    if len(pins) != 1:
        fail(f"{args.instance} ({start.group(1)}) has {len(pins)} connections of pin {args.pin}")
    depth, position = 1, pins[0].end()
    while depth:
        if position >= len(block):
            fail(f"unread connection of {args.instance}/{args.pin}")
        depth += {"(": 1, ")": -1}.get(block[position], 0)
        position += 1
    old = block[pins[0].end():position - 1].strip()
    if old == args.value:
        fail(f"{args.instance}/{args.pin} is already {args.value}")
    if not args.drive:
        block = block[:pins[0].end()] + args.value + block[position - 1:]
        text = text[:start.end()] + block + text[end:]
        print(f"capture_fault: {args.instance} ({start.group(1)}) pin {args.pin} tied to {args.value}, was {old}")
    else:
        if not re.fullmatch(r"\\\S+|[A-Za-z_]\w*", old):
            fail(f"{args.instance}/{args.pin} drives {old}, not one net")
        block = block[:pins[0].end()] + block[position - 1:]
        text = text[:start.end()] + block + text[end:]
        text, count = re.subn(r"^endmodule", f"  assign {old} = {args.value};\nendmodule", text, count=1, flags=re.M)
        if count != 1:
            fail(f"{args.netlist}: no endmodule")
        print(f"capture_fault: {args.instance} ({start.group(1)}) pin {args.pin} left open, its net {old} tied "
              f"to {args.value}")

    with open(args.out, "w") as handle:
        handle.write(text)
    if args.gate_out:
        with open(args.gate_out, "w") as handle:
            handle.write(args.instance + "\n")


if __name__ == "__main__":
    main()
