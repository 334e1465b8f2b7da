# ==============================================================================
# capture_reference.py
# Capture test reference netlist and testbench setup
# ==============================================================================

import argparse
import os
import re
import sys

NAME       = r"(\\\S+|[A-Za-z_]\w*)"
INSTANCE   = re.compile(r"^\s*(?P<cell>[A-Za-z_]\w*)\s+(?P<name>" + NAME + r")\s*\(", re.M)
PORT       = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;", re.M)
FLOP_CELLS = ("sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2")
SCAN_CELLS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl])\w*$")
SRAM_CELL  = re.compile(r"^RM_IHPSG13_(1P|2P)_\d+x(\d+)_\w+$")

# Read data registers of the kit's behavioural SRAM models
SRAM_OUTPUTS = {"1P": ["i_SRAM_1P_behavioral_bm_bist.dr_r"],
                "2P": ["i_SRAM_2P_behavioral_bm_bist.dr_a_r", "i_SRAM_2P_behavioral_bm_bist.dr_b_r"]}


def fail(message):
    sys.exit(f"capture_reference: {message}")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return "\\" + name + " "


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, module):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        modules = re.findall(r"^module\s+(\w+)", self.text, re.M)
        if modules != [module]:
            fail(f"{path}: holds modules {modules}, not {module} alone")
        self.module = module
        self.ports = {}
        for match in PORT.finditer(self.text):
            width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
            self.ports[match.group(5)] = (match.group(1), width)
        self.cells = {}
        for match in INSTANCE.finditer(self.text):
            if match.group("cell") not in ("module", "input", "output", "inout", "wire", "assign"):
                self.cells[bare(match.group("name"))] = match.group("cell")

    def of_cells(self, cells):
        return [name for name, cell in self.cells.items() if cell in cells]

    def srams(self):
        found = []
        for name, cell in sorted(self.cells.items()):
            match = SRAM_CELL.match(cell)
            if match:
                found.append((name, match.group(1), int(match.group(2))))
        return found


def reference_text(netlist, index_of, header, partition=None):
    for name, cell in netlist.cells.items():
        if SEQUENTIAL.match(cell) and cell not in FLOP_CELLS:
            fail(f"{netlist.path}: {name} is a {cell}, which the reference cannot model")

    def flop(match):
        name = bare(match.group("name"))
        if match.group("cell") in FLOP_CELLS:
            return match.group(0).replace(match.group("cell"), f"capture_flop #(.INDEX({index_of(name)}))", 1)
        if partition and match.group("cell") == partition[0]:
            return match.group(0).replace(partition[0], f"{partition[1]} #(.BASE({partition[2](name)}))", 1)
        return match.group(0)

    text = INSTANCE.sub(flop, netlist.text)
    text, count = re.subn(r"^module\s+" + netlist.module + r"\s*\(", header, text, count=1, flags=re.M)
    if count != 1:
        fail(f"{netlist.path}: module header not found")
    return text


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
def read_chains(path):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            if len(words) != 6 or not words[1].isdigit() or not words[5].isdigit():
                fail(f"{path}:{number}: unread chain line")
            chains.append({"port": int(words[1]), "length": int(words[5]), "flops": []})
        elif line.startswith("  ") and len(words) == 1 and chains:
            chains[-1]["flops"].append(words[0])
        else:
            fail(f"{path}:{number}: unread line")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {chain['port']} lists {len(chain['flops'])} flops, not {chain['length']}")
    if not chains:
        fail(f"{path}: no chain")
    return chains


# ------------------------------------------------------------------------------
# Testbench setup
# ------------------------------------------------------------------------------
def connections(ports, role, design):
    lines = []
    for name, (direction, width) in sorted(ports.items()):
        kind = role.get(name, "data")
        if direction == "output":
            signal = "scan_out" if design and kind == "scan_out" else ""
        elif kind == "clock":
            signal = "scan_clk" if design else "reference_clk"
        elif kind == "scan_in":
            signal = "scan_in" if design else "'0"
        elif kind == "reset":
            signal = "reset_n"
        elif kind in ("low", "high"):
            signal = f"{width}'b{'1' * width if kind == 'high' else '0' * width}"
        elif kind == "scan_en":
            signal = "scan_en"
        else:
            signal = f"in_{name}"
        lines.append(f"    .{name}({signal})")
    return ",\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--line-synth", required=True)
    parser.add_argument("--line-final", required=True)
    parser.add_argument("--line-chains", required=True)
    parser.add_argument("--top-synth")
    parser.add_argument("--top-final")
    parser.add_argument("--top-chains")
    parser.add_argument("--instances", nargs="*", default=[])
    parser.add_argument("--clock", nargs="+", required=True, help="pins that take the scan clock")
    parser.add_argument("--low", nargs="*", default=[], help="pins held at 0")
    parser.add_argument("--high", nargs="*", default=[], help="pins held at 1")
    parser.add_argument("--reset", help="pin that the testbench drives as rst_n in both netlists")
    parser.add_argument("--watch", nargs="*", default=[],
                        help="cells whose output is compared with the reference's at each capture edge")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    top = args.top_synth is not None
    if top and not (args.top_final and args.top_chains and args.instances):
        fail("the top needs --top-final, --top-chains and --instances")

    line_synth = Netlist(args.line_synth, "vtsel_line")
    line_final = Netlist(args.line_final, "vtsel_line")
    line_flops = line_synth.of_cells(FLOP_CELLS)
    line_index = {name: number for number, name in enumerate(line_flops)}
    line_chains = read_chains(args.line_chains)
    line_ports = line_synth.ports.get("scan_out", ("", 0))[1]
    if top:
        top_synth = Netlist(args.top_synth, "vtsel_top")
        top_final = Netlist(args.top_final, "vtsel_top")
        top_flops = top_synth.of_cells(FLOP_CELLS)
        top_base = len(args.instances) * len(line_flops)
        top_index = {name: top_base + number for number, name in enumerate(top_flops)}
        top_chains = read_chains(args.top_chains)
        for instance in args.instances:
            if top_synth.cells.get(instance) != "vtsel_line" or top_final.cells.get(instance) != "vtsel_line":
                fail(f"{instance} is not a vtsel_line in both top netlists")
        design, reference = top_final, top_synth
        total = top_base + len(top_flops)
    else:
        design, reference = line_final, line_synth
        total = len(line_flops)

    for final_netlist, synth_netlist in ((design, reference), (line_final, line_synth)):
        if final_netlist.ports != synth_netlist.ports:
            fail(f"ports of {final_netlist.path} and {synth_netlist.path} differ")
    role = {name: "clock" for name in args.clock}
    role.update({name: "low" for name in args.low})
    role.update({name: "high" for name in args.high})
    role.update({"scan_in": "scan_in", "scan_out": "scan_out", args.scan_enable: "scan_en"})
    if args.reset:
        role[args.reset] = "reset"
    for name in role:
        if name not in design.ports:
            fail(f"{design.path} has no port {name}")

    # Chained flops in shift order, each with its design path and reference index
    chains = []
    missing = []
    line_scan = set(line_final.of_cells(SCAN_CELLS))
    if top:
        top_scan = set(top_final.of_cells(SCAN_CELLS))
        for copy, instance in enumerate(args.instances):
            for chain in line_chains:
                chains.append((copy * line_ports + chain["port"],
                               [(f"dut.{instance}.{escaped(name)}", f"{instance}/{name}",
                                 copy * len(line_flops) + line_index[name] if name in line_index else None,
                                 name in line_scan) for name in chain["flops"]]))
        for chain in top_chains:
            chains.append((chain["port"], [(f"dut.{escaped(name)}", name, top_index.get(name), name in top_scan)
                                           for name in chain["flops"]]))
    else:
        for chain in line_chains:
            chains.append((chain["port"], [(f"dut.{escaped(name)}", name, line_index.get(name), name in line_scan)
                                           for name in chain["flops"]]))
    for _, flops in chains:
        for _, label, index, scan in flops:
            if index is None:
                missing.append(f"{label} is not a flop of the reference")
            if not scan:
                missing.append(f"{label} is not a scan flop of the final netlist")
    ports = [port for port, _ in chains]
    if len(set(ports)) != len(ports):
        fail("a scan port holds two chains")
    if missing:
        fail("chained flops not matched:\n  " + "\n  ".join(missing[:40]) + f"\n  ({len(missing)} in all)")
    chained = [index for _, flops in chains for _, _, index, _ in flops]
    if len(set(chained)) != len(chained):
        fail("a flop is listed in two chain places")

    # SRAM read data registers, the same instance at both sides
    srams = []
    levels = [("", line_synth, line_final)] if not top else \
        [(f"{instance}.", line_synth, line_final) for instance in args.instances] + [("", top_synth, top_final)]
    for prefix, synth_netlist, final_netlist in levels:
        for name, kind, width in synth_netlist.srams():
            if final_netlist.cells.get(name) != synth_netlist.cells[name]:
                fail(f"SRAM {name} is not in {final_netlist.path}")
            for output in SRAM_OUTPUTS[kind]:
                srams.append((f"{prefix}{escaped(name)}.{output}", width, f"{prefix}{name}"))

    # Watched cells, the same instance at both sides
    watches = []
    for name in args.watch:
        if design.cells.get(name) is None or reference.cells.get(name) is None:
            fail(f"watched cell {name} is not in both {design.path} and {reference.path}")
        outputs = [pin for pin in ("X", "Y") if re.search(rf"^\s*{re.escape(design.cells[name])}\s+"
                                                         rf"\\?{re.escape(name)}\s*\([^;]*\.{pin}\s*\(",
                                                         design.text, re.M | re.S)]
        if len(outputs) != 1:
            fail(f"watched cell {name} ({design.cells[name]}) has no single output X or Y")
        watches.append((name, outputs[0]))

    # Reference netlist
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "reference.v"), "w") as handle:
        handle.write("// Generated by checks/capture_reference.py from the pre-scan netlists; do not edit\n")
        handle.write(reference_text(line_synth, lambda name: f"BASE + {line_index[name]}",
                                    "module capture_reference_vtsel_line #(parameter int BASE = 0) ("))
        if top:
            handle.write(reference_text(top_synth, lambda name: str(top_index[name]),
                                        "module capture_reference_vtsel_top (",
                                        ("vtsel_line", "capture_reference_vtsel_line",
                                         lambda name: args.instances.index(name) * len(line_flops))))

    # Testbench setup
    chained_count = len(chained)
    longest = max(len(flops) for _, flops in chains)
    width_in = design.ports["scan_in"][1]
    out = []
    out.append("// Generated by checks/capture_reference.py; do not edit")
    out.append(f"localparam string LEVEL           = \"{design.module}\";")
    out.append(f"localparam int    SCAN_PORTS      = {width_in};")
    out.append(f"localparam int    CHAINS          = {len(chains)};")
    out.append(f"localparam int    FLOPS           = {chained_count};")
    out.append(f"localparam int    REFERENCE_FLOPS = {total};")
    out.append(f"localparam int    LONGEST         = {longest};")
    out.append(f"localparam int    SRAMS           = {len(set(label for _, _, label in srams))};")
    out.append(f"localparam int    SRAM_OUTPUTS    = {len(srams)};")
    out.append("")
    out.append("logic                  scan_clk;")
    out.append("logic                  reference_clk;")
    out.append("logic                  scan_en;")
    out.append("logic                  reset_n;")
    out.append("logic [SCAN_PORTS-1:0] scan_in;")
    out.append("wire  [SCAN_PORTS-1:0] scan_out;")
    for name, (direction, width) in sorted(design.ports.items()):
        if direction == "input" and name not in role:
            out.append(f"logic [{width - 1}:0] in_{name};")
    out.append("")
    out.append(f"{design.module} dut (\n{connections(design.ports, role, True)}\n);")
    out.append("")
    out.append(f"capture_reference_{design.module} reference (\n{connections(design.ports, role, False)}\n);")
    out.append("")
    out.append("task automatic drive_inputs();")
    for name, (direction, width) in sorted(design.ports.items()):
        if direction == "input" and name not in role:
            words = ", ".join(["$urandom"] * ((width + 31) // 32))
            out.append(f"  in_{name} = {{{words}}};")
    out.append("endtask")
    out.append("")
    out.append(f"logic [63:0] sram_words [{max(len(srams), 1)}];")
    out.append("")
    out.append("task automatic set_sram_outputs();")
    for number, (path, width, _) in enumerate(srams):
        out.append(f"  sram_words[{number}] = {{$urandom, $urandom}};")
        out.append(f"  dut.{path} = sram_words[{number}][{width - 1}:0];")
        out.append(f"  reference.{path} = sram_words[{number}][{width - 1}:0];")
    out.append("endtask")
    out.append("")
    out.append("function automatic int sram_outputs_changed();")
    out.append("  int changed = 0;")
    for number, (path, width, _) in enumerate(srams):
        out.append(f"  changed += dut.{path} !== sram_words[{number}][{width - 1}:0] ||")
        out.append(f"             reference.{path} !== sram_words[{number}][{width - 1}:0];")
    out.append("  return changed;")
    out.append("endfunction")
    out.append("")
    out.append(f"int watch_differs [{max(len(watches), 1)}];")
    out.append("")
    out.append("function automatic void sample_watches();")
    for number, (name, pin) in enumerate(watches):
        out.append(f"  watch_differs[{number}] += dut.{escaped(name)}.{pin} !== reference.{escaped(name)}.{pin};")
    out.append("endfunction")
    out.append("")
    out.append("function automatic void report_watches(int edges);")
    for number, (name, pin) in enumerate(watches):
        out.append(f"  $display(\"watch {name}/{pin}: differs from the reference at %0d of %0d capture edges\", "
                   f"watch_differs[{number}], edges);")
    out.append("endfunction")
    out.append("")
    out.append("int chain_port   [CHAINS] = '{" + ", ".join(str(port) for port, _ in chains) + "};")
    out.append("int chain_length [CHAINS] = '{" + ", ".join(str(len(flops)) for _, flops in chains) + "};")
    firsts, first = [], 0
    for _, flops in chains:
        firsts.append(first)
        first += len(flops)
    out.append("int chain_first  [CHAINS] = '{" + ", ".join(str(value) for value in firsts) + "};")
    out.append("int flop_reference [FLOPS] = '{" + ", ".join(str(index) for index in chained) + "};")
    out.append("string flop_name [FLOPS] = '{")
    labels = [label for _, flops in chains for _, label, _, _ in flops]
    out.append(",\n".join(f"  \"{label}\"" for label in labels))
    out.append("};")
    out.append("")
    out.append("int   design_edges [FLOPS];")
    out.append("wire  design_state [FLOPS];")
    number = 0
    for _, flops in chains:
        for path, _, _, _ in flops:
            out.append(f"always @(posedge {path}.CLK) design_edges[{number}]++;")
            out.append(f"assign design_state[{number}] = {path}.Q;")
            number += 1
    with open(os.path.join(args.out, "capture_setup.svh"), "w") as handle:
        handle.write("\n".join(out) + "\n")

    print(f"capture_reference: {design.module}, {len(chains)} chains, {chained_count} chained flops "
          f"matched in {total} reference flops, {len(srams)} SRAM read registers")
    unchained = total - chained_count
    if unchained:
        print(f"capture_reference: {unchained} reference flops on no chain start unknown")


if __name__ == "__main__":
    main()
