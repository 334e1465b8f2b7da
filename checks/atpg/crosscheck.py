# ==============================================================================
# crosscheck.py
# Fault verdicts against gate-level simulation of the patterns
# ==============================================================================

import argparse
import json
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import atpg  # noqa: E402
from atpg import CAPTURE, RESET, RANDOM, OP_AND, OP_OR, OP_XOR, OP_NOT, OP_ONE  # noqa: E402
from netlist import fail  # noqa: E402

DETECTED   = ("DT", "DR")
UNDETECTED = ("AU", "UR", "ND")


def load(run):
    arguments = json.load(open(os.path.join(run, "arguments.json")))
    args = argparse.Namespace(**arguments)
    args.chains = [(path, prefixes) for path, prefixes in args.chains]
    model = atpg.Model(args)
    model.write(os.path.join(run, "model_check.txt"))
    return args, model


def read_faults(run):
    faults = []
    for line in open(os.path.join(run, "faults.txt")):
        if line.startswith("#"):
            continue
        name, pin, value, kind, pattern = line.split()
        faults.append((name, pin, int(value), kind, int(pattern)))
    return faults


def read_patterns(run):
    lines = open(os.path.join(run, "patterns.txt")).read().splitlines()
    if not lines or not lines[0].startswith("# sources "):
        fail("patterns.txt has no source line")
    sources = lines[0].split()[2:]
    patterns = [(line.split()[0], line.split()[1]) for line in lines[1:]]
    return sources, patterns


# ------------------------------------------------------------------------------
# Model responses, every pattern of one kind packed into one integer a net
# ------------------------------------------------------------------------------
def respond(model, patterns, kind, fault=None):
    chosen = [bits for k, bits in patterns if k == kind]
    count = len(chosen)
    mask = (1 << count) - 1
    frame = RESET if kind == "reset" else CAPTURE
    held = {atpg.SCAN_EN: 0, atpg.SCAN_MODE: 1, atpg.RESET_N: 0 if frame == RESET else 1,
            atpg.PULSE: 0 if frame == RESET else 1, atpg.HELD_CLOCK: 0, atpg.ZERO: 0, atpg.ONE: 1}
    column = {net: i for i, net in enumerate(model.random_sources)}
    value = [0] * len(model.driver)
    stuck = stem = gate = position = None
    if fault is not None:
        name, pin, stuck_value, stem, gate, position, site = fault
        if site in model.clock_nets:
            stuck_value = 0
        stuck = mask if stuck_value else 0
    for net in model.order:
        driver = model.driver[net]
        if driver[0] == "source":
            if driver[1] == RANDOM:
                word = 0
                index = column[net]
                for bit, bits in enumerate(chosen):
                    if bits[index] == "1":
                        word |= 1 << bit
                value[net] = word
            else:
                value[net] = mask if held[driver[1]] else 0
        else:
            inputs = [value[i] for i in driver[2]]
            if net == gate:
                inputs[position] = stuck
            registers = list(inputs)
            for op, a, b in model.type_steps[driver[1]]:
                x = registers[a]
                y = registers[b] if b >= 0 else 0
                if op == OP_AND:
                    registers.append(x & y)
                elif op == OP_OR:
                    registers.append(x | y)
                elif op == OP_XOR:
                    registers.append(x ^ y)
                elif op == OP_NOT:
                    registers.append(~x & mask)
                else:
                    registers.append(mask if op == OP_ONE else 0)
            value[net] = registers[-1]
        if net == stem:
            value[net] = stuck
    return value, count


# ------------------------------------------------------------------------------
# Simulation set-up
# ------------------------------------------------------------------------------
def scan_port(model, flop):
    # The scan_out port that the chain's last flop drives through buffers
    work = [model.flop_q[flop]]
    seen = set(work)
    while work:
        net = work.pop()
        name = model.net_name[net]
        if name.startswith("scan_out[") and model.ports.get(name) == "output":
            return int(name[9:-1])
        for next_net in model.fanout[net]:
            if len(model.driver[next_net][2]) == 1 and next_net not in seen:
                seen.add(next_net)
                work.append(next_net)
    fail(f"no scan_out port behind {flop}")


def setup(args, model, sources, patterns, folder):
    chains = []
    for path, prefixes in args.chains:
        for number, chain in atpg.read_chains(path).items():
            for prefix in prefixes:
                flops = [prefix + flop for flop in chain["flops"]]
                chains.append((scan_port(model, flops[-1]), flops))
    chains.sort()
    if len(set(port for port, _ in chains)) != len(chains):
        fail("two chains end at one scan_out port")
    flops = [flop for _, chain in chains for flop in chain]
    column = {name: i for i, name in enumerate(sources)}
    inputs = [port for port, direction in model.ports.items()
              if direction == "input" and model.driver[model.net_id[port]][1] == RANDOM]
    outputs = [port for port, direction in model.ports.items() if direction == "output"] \
        if args.observe_outputs else []

    # Each line: kind bit, input bits, then flop bits, first flop leftmost
    with open(os.path.join(folder, "patterns.mem"), "w") as out:
        for kind, bits in patterns:
            line = "1" if kind == "reset" else "0"
            line += "".join(bits[column[port]] for port in inputs)
            line += "".join(bits[column[model.net_name[model.flop_q[flop]]]] for flop in flops)
            out.write(line + "\n")

    scan_width = sum(1 for port in model.ports if port.startswith("scan_in["))
    width = 1 + len(inputs) + len(flops)
    lines = [f"// Generated by checks/atpg/crosscheck.py for {args.top}; do not edit",
             f"localparam string LEVEL    = \"{args.top}\";",
             f"localparam int    CHAINS   = {len(chains)};",
             f"localparam int    FLOPS    = {len(flops)};",
             f"localparam int    LONGEST  = {max(len(chain) for _, chain in chains)};",
             f"localparam int    PATTERNS = {len(patterns)};",
             f"localparam int    OUTPUTS  = {len(outputs)};",
             f"localparam int    WIDTH    = {width};",
             "int chain_port   [CHAINS] = '{" + ", ".join(str(port) for port, _ in chains) + "};",
             "int chain_length [CHAINS] = '{" + ", ".join(str(len(chain)) for _, chain in chains) + "};"]
    firsts, total = [], 0
    for _, chain in chains:
        firsts.append(total)
        total += len(chain)
    lines.append("int chain_first  [CHAINS] = '{" + ", ".join(map(str, firsts)) + "};")
    lines.append("logic scan_clk, scan_en, rst_n;")
    lines.append(f"logic [{scan_width - 1}:0] scan_in;")
    lines.append(f"wire  [{scan_width - 1}:0] scan_out;")

    # Ports, by name
    groups = {}
    for port in model.ports:
        base = port.split("[")[0]
        groups.setdefault(base, []).append(port)
    connections = []
    for base, bits in groups.items():
        direction = model.ports[bits[0]]
        indexed = "[" in bits[0]
        if base in ("scan_in", "scan_out", "scan_clk", "scan_en", "rst_n"):
            connections.append(f"  .{base}({base})")
        elif base == "scan_mode":
            connections.append(f"  .{base}(1'b1)")
        elif base in args.pulse:
            connections.append(f"  .{base}(scan_clk)")
        elif base in args.held:
            connections.append(f"  .{base}(1'b0)")
        else:
            size = f"[{len(bits) - 1}:0] " if indexed else ""
            kind = "logic" if direction == "input" else "wire"
            lines.append(f"{kind} {size}port_{base};")
            connections.append(f"  .{base}(port_{base})")
    lines.append(f"{args.top} dut (\n" + ",\n".join(connections) + "\n);")

    lines.append(f"task automatic apply_inputs(logic [{width - 1}:0] bits);")
    for index, port in enumerate(inputs):
        base = port.split("[")[0]
        target = f"port_{base}" + (port[len(base):] if "[" in port else "")
        if base == "scan_in":
            target = port
        lines.append(f"  {target} = bits[{width - 2 - index}];")
    lines.append("endtask")
    lines.append("task automatic sample_outputs();")
    for index, port in enumerate(outputs):
        base = port.split("[")[0]
        source = port if base == "scan_out" else f"port_{base}" + (port[len(base):] if "[" in port else "")
        lines.append(f"  sampled[{index}] = {source};")
    lines.append("endtask")
    open(os.path.join(folder, "atpg_setup.svh"), "w").write("\n".join(lines) + "\n")
    return flops, outputs


def prepare(options):
    args, model = load(options.run)
    faults = read_faults(options.run)
    sources, patterns = read_patterns(options.run)
    if sources != [model.net_name[n] for n in model.random_sources]:
        fail("the patterns' sources differ from the model")
    generator = random.Random(options.seed)

    # Faults of the level's own cells, since a partition copy shares its
    # module with the other three
    own = [i for i, f in enumerate(faults) if "/" not in f[0] and not f[0].startswith("spare_")]
    detected = [i for i in own if faults[i][3] in DETECTED]
    undetected = [i for i in own if faults[i][3] in UNDETECTED]
    sample = generator.sample(detected, min(options.count, len(detected))) + \
        generator.sample(undetected, min(options.count, len(undetected)))

    os.makedirs(options.out, exist_ok=True)
    good = os.path.join(options.out, "good")
    os.makedirs(good, exist_ok=True)
    setup(args, model, sources, patterns, good)
    netlist = args.netlist[0]
    runs = [("good", netlist)]
    for number in sample:
        name, pin, value, kind, pattern = faults[number]
        folder = os.path.join(options.out, f"fault{number}")
        os.makedirs(folder, exist_ok=True)
        is_output = model.faults[number][3] >= 0
        command = [sys.executable, os.path.join(os.path.dirname(__file__), "plant.py"), "--netlist", netlist,
                   "--instance", name, "--pin", pin, "--value", str(value), "--out", os.path.join(folder, "netlist.v")]
        if is_output:
            command.append("--output")
        subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
        # A detected fault runs the pattern that detects it, an undetected one
        # every pattern
        chosen = [patterns[pattern]] if kind in DETECTED else patterns
        setup(args, model, sources, chosen, folder)
        json.dump({"fault": number, "name": name, "pin": pin, "value": value, "class": kind, "pattern": pattern},
                  open(os.path.join(folder, "fault.json"), "w"))
        runs.append((f"fault{number}", os.path.join(folder, "netlist.v")))
    with open(os.path.join(options.out, "runs.txt"), "w") as out:
        for name, path in runs:
            others = " ".join(os.path.abspath(p) for p in args.netlist[1:])
            out.write(f"{name} {os.path.abspath(path)} {others}\n")
    print(f"crosscheck: {len(sample)} faults, {len(patterns)} patterns, runs in {options.out}/runs.txt")


def responses(path, count):
    found = {}
    for line in open(path):
        words = line.split()
        found[int(words[0])] = (words[1], words[2] if len(words) > 2 else "")
    if len(found) != count:
        fail(f"{path}: {len(found)} patterns of {count}")
    return found


def expected(model, flops, outputs, patterns, fault):
    # Model response per pattern, as the flop and output strings the bench writes
    result = {}
    for kind in ("capture", "reset"):
        if not any(k == kind for k, _ in patterns):
            continue
        value, count = respond(model, patterns, kind, fault)
        indices = [i for i, (k, _) in enumerate(patterns) if k == kind]
        for bit, index in enumerate(indices):
            flop_bits = "".join(str((value[model.flop_next[f]] >> bit) & 1) for f in flops)
            output_bits = "" if kind == "reset" else \
                "".join(str((value[model.net_id[p]] >> bit) & 1) for p in outputs)
            result[index] = (flop_bits, output_bits)
    return result


def compare(options):
    args, model = load(options.run)
    sources, patterns = read_patterns(options.run)
    good_folder = os.path.join(options.out, "good")
    flops, outputs = setup(args, model, sources, patterns, good_folder)
    observed_flops = [i for i, f in enumerate(flops) if f not in model.masked]
    status = 0

    # Outputs are compared in capture patterns only
    def differs(a, b, kind):
        flop_a, output_a = a
        flop_b, output_b = b
        return any(flop_a[i] != flop_b[i] for i in observed_flops) or (kind != "reset" and output_a != output_b)

    def mismatches(simulated, predicted):
        count = 0
        for index, (flop_bits, output_bits) in predicted.items():
            got = simulated[index]
            count += sum(got[0][i] != flop_bits[i] for i in observed_flops)
            count += sum(x != y for x, y in zip(got[1], output_bits))
        return count

    good = responses(os.path.join(good_folder, "results.txt"), len(patterns))
    unknown = sum(good[i][0][j] == "x" for i in good for j in observed_flops)
    off = mismatches(good, expected(model, flops, outputs, patterns, None))
    print(f"good netlist: {len(patterns)} patterns, {len(observed_flops)} observed flops, "
          f"{len(outputs)} outputs, {unknown} unknown observed bits, {off} bits differ from the model")
    if off or unknown:
        status = 1

    rows = []
    for folder in sorted(os.listdir(options.out)):
        if not folder.startswith("fault"):
            continue
        info = json.load(open(os.path.join(options.out, folder, "fault.json")))
        number = info["fault"]
        if info["class"] in DETECTED:
            chosen = [patterns[info["pattern"]]]
            reference = {0: good[info["pattern"]]}
        else:
            chosen = patterns
            reference = good
        simulated = responses(os.path.join(options.out, folder, "results.txt"), len(chosen))
        predicted = expected(model, flops, outputs, chosen, model.faults[number])
        off = mismatches(simulated, predicted)
        seen = sum(1 for index in simulated if differs(simulated[index], reference[index], chosen[index][0]))
        agrees = (seen > 0) == (info["class"] in DETECTED) and off == 0
        rows.append(f"{info['name']}/{info['pin']} stuck-at {info['value']}: class {info['class']}, "
                    f"simulation detects in {seen} of {len(chosen)} patterns, {off} bits differ from the model: "
                    f"{'agrees' if agrees else 'DISAGREES'}")
        if not agrees:
            status = 1
    for row in rows:
        print(row)
    print(f"ATPG CROSSCHECK {'PASS' if status == 0 else 'FAIL'}: {len(rows)} faults")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "compare"))
    parser.add_argument("--run", required=True, help="folder of the coverage run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    if options.step == "prepare":
        prepare(options)
    else:
        sys.exit(compare(options))


if __name__ == "__main__":
    main()
