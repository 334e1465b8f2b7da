# ==============================================================================
# capture_fault.py
# Netlist copy with one cell pin tied
# ==============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"capture_fault: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--instance", help="instance name, without the escape or the cell suffix after $")
    target.add_argument("--net", help="the one cell whose pin --pin the net reaches")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", required=True, help="what the pin is tied to, such as 1'b0")
    parser.add_argument("--drive", action="store_true",
                        help="the pin is an output: leave it open and tie its net, every branch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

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


if __name__ == "__main__":
    main()
