# ==============================================================================
# plant.py
# Netlist copy with one stuck pin or a redundant gate
# ==============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


def fail(message):
    sys.exit(f"plant: {message}")


def find_instance(text, name):
    found = [m for m in INSTANCE.finditer(text) if m.group(2).lstrip("\\") == name and m.group(1) != "module"]
    if len(found) != 1:
        fail(f"instance {name} found {len(found)} times")
    match = found[0]
    return match, text.find(");", match.end())


def connection(block, pin):
    pins = list(re.finditer(r"\.\s*" + re.escape(pin) + r"\s*\(", block))
    if len(pins) != 1:
        fail(f"pin {pin} connected {len(pins)} times")
    depth, position = 1, pins[0].end()
    while depth:
        depth += {"(": 1, ")": -1}.get(block[position], 0)
        position += 1
    return pins[0].end(), position - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", type=int, choices=(0, 1))
    parser.add_argument("--output", action="store_true", help="the pin drives its net")
    parser.add_argument("--redundant", action="store_true",
                        help="put OR(net, AND(net, NOT net)) in front of the pin instead")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    match, end = find_instance(text, args.instance)
    block = text[match.end():end]
    start, stop = connection(block, args.pin)
    old = block[start:stop].strip()
    if old.startswith("\\"):
        old += " "
    module_end = text.rfind("endmodule")
    if module_end < end:
        fail(f"{args.instance} is not in the last module of {args.netlist}")
    added = ""

    if args.redundant:
        # The AND is constant 0, so the OR input it drives is redundant
        new = "atpg_planted_or_net"
        block = block[:start] + new + block[stop:]
        added = (f" wire atpg_planted_inverse;\n wire atpg_planted_zero;\n wire {new};\n"
                 f" sg13g2_inv_1 atpg_planted_inv (.A({old}), .Y(atpg_planted_inverse));\n"
                 f" sg13g2_and2_1 atpg_planted_and (.A({old}), .B(atpg_planted_inverse), .X(atpg_planted_zero));\n"
                 f" sg13g2_or2_1 atpg_planted_or (.A({old}), .B(atpg_planted_zero), .X({new}));\n")
        message = f"{args.instance}/{args.pin} now reads OR({old}, AND({old}, NOT {old}))"
    elif args.output:
        # The driver keeps a net of its own and the old net takes the constant
        block = block[:start] + "atpg_open_net" + block[stop:]
        added = f" wire atpg_open_net;\n assign {old} = 1'b{args.value};\n"
        message = f"{args.instance}/{args.pin} net {old} stuck at {args.value}"
    else:
        block = block[:start] + f"1'b{args.value}" + block[stop:]
        message = f"{args.instance}/{args.pin} stuck at {args.value}, was {old}"

    text = text[:match.end()] + block + text[end:module_end] + added + text[module_end:]
    open(args.out, "w").write(text)
    print(f"plant: {message}")


if __name__ == "__main__":
    main()
