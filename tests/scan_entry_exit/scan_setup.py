# ==============================================================================
# scan_setup.py
# Reference netlist and probes of the scan entry and exit test
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import capture_reference as capture  # noqa: E402

# Read data register, clock and enable pins, and array of each SRAM port
SRAM_PORTS = {"1P": [("i_SRAM_1P_behavioral_bm_bist.dr_r", "A_CLK", "A_MEN", "i_SRAM_1P_behavioral_bm_bist.memory")],
              "2P": [("i_SRAM_2P_behavioral_bm_bist.dr_a_r", "A_CLK", "A_MEN", "i_SRAM_2P_behavioral_bm_bist.mem_arr"),
                     ("i_SRAM_2P_behavioral_bm_bist.dr_b_r", "B_CLK", "B_MEN", None)]}
SRAM_DEPTH = 512
CLOCK_MUXES = ["u_sys_clock_mux.u_mux", "u_rx_clock_mux0.u_mux", "u_rx_clock_mux1.u_mux",
               "u_rx_clock_mux2.u_mux", "u_rx_clock_mux3.u_mux"]


def fail(message):
    sys.exit(f"scan_setup: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--line-synth", required=True)
    parser.add_argument("--line-final", required=True)
    parser.add_argument("--line-chains", required=True)
    parser.add_argument("--top-synth", required=True)
    parser.add_argument("--top-final", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Netlists and flop indices, as the capture test numbers them
    line_synth = capture.Netlist(args.line_synth, "vtsel_line")
    line_final = capture.Netlist(args.line_final, "vtsel_line")
    top_synth = capture.Netlist(args.top_synth, "vtsel_top")
    top_final = capture.Netlist(args.top_final, "vtsel_top")
    for final_netlist, synth_netlist in ((top_final, top_synth), (line_final, line_synth)):
        if final_netlist.ports != synth_netlist.ports:
            fail(f"ports of {final_netlist.path} and {synth_netlist.path} differ")
    for instance in args.instances:
        if top_synth.cells.get(instance) != "vtsel_line" or top_final.cells.get(instance) != "vtsel_line":
            fail(f"{instance} is not a vtsel_line in both top netlists")
    for mux in CLOCK_MUXES:
        if not re.match(r"sg13g2_mux2_\d$", top_final.cells.get(mux, "")):
            fail(f"{mux} is no sg13g2_mux2 cell of {top_final.path}")
        if top_final.cells[mux] != top_synth.cells.get(mux):
            print(f"scan_setup: {mux} is a {top_final.cells[mux]} in the final netlist, "
                  f"a {top_synth.cells.get(mux)} in the pre-scan one")

    line_flops = line_synth.of_cells(capture.FLOP_CELLS)
    line_index = {name: number for number, name in enumerate(line_flops)}
    top_flops = top_synth.of_cells(capture.FLOP_CELLS)
    top_base = len(args.instances) * len(line_flops)
    top_index = {name: top_base + number for number, name in enumerate(top_flops)}
    total = top_base + len(top_flops)
    line_chains = capture.read_chains(args.line_chains)
    top_chains = capture.read_chains(args.top_chains)
    line_ports = line_synth.ports["scan_out"][1]
    line_scan = set(line_final.of_cells(capture.SCAN_CELLS))
    top_scan = set(top_final.of_cells(capture.SCAN_CELLS))

    # Chained flops in shift order: design path, label, reference index
    chains = []
    missing = []
    for copy, instance in enumerate(args.instances):
        for chain in line_chains:
            flops = []
            for name in chain["flops"]:
                if name not in line_index or name not in line_scan:
                    missing.append(f"{instance}/{name}")
                    continue
                flops.append((f"dut.{instance}.{capture.escaped(name)}", f"{instance}/{name}",
                              copy * len(line_flops) + line_index[name]))
            chains.append((copy * line_ports + chain["port"], flops))
    for chain in top_chains:
        flops = []
        for name in chain["flops"]:
            if name not in top_index or name not in top_scan:
                missing.append(name)
                continue
            flops.append((f"dut.{capture.escaped(name)}", name, top_index[name]))
        chains.append((chain["port"], flops))
    if missing:
        fail("chained flops not matched:\n  " + "\n  ".join(missing[:40]) + f"\n  ({len(missing)} in all)")
    chained = [index for _, flops in chains for _, _, index in flops]
    if len(set(chained)) != len(chained) or len(set(port for port, _ in chains)) != len(chains):
        fail("a flop or a scan port is listed twice")
    unchained = sorted(set(range(total)) - set(chained))
    names = {index: f"{instance}/{name}" for copy, instance in enumerate(args.instances)
             for name, index in ((name, copy * len(line_flops) + number) for name, number in line_index.items())}
    names.update({index: name for name, index in top_index.items()})

    # SRAM ports, the same instance in both netlists
    srams = []
    levels = [(f"{instance}.", line_synth, line_final) for instance in args.instances] + [("", top_synth, top_final)]
    for prefix, synth_netlist, final_netlist in levels:
        for name, kind, width in synth_netlist.srams():
            if final_netlist.cells.get(name) != synth_netlist.cells[name]:
                fail(f"SRAM {name} is not in {final_netlist.path}")
            depth = int(re.match(r"RM_IHPSG13_\w\w_(\d+)x", synth_netlist.cells[name]).group(1))
            for read_register, clock, enable, array in SRAM_PORTS[kind]:
                srams.append((f"{prefix}{capture.escaped(name)}", read_register, clock, enable,
                              array and (array, depth), width, f"{prefix}{name}/{clock[0]}"))

    # Reference netlist
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "reference.v"), "w") as handle:
        handle.write("// Generated by tests/scan_entry_exit/scan_setup.py from the pre-scan netlists; do not edit\n")
        handle.write(capture.reference_text(line_synth, lambda name: f"BASE + {line_index[name]}",
                                            "module capture_reference_vtsel_line #(parameter int BASE = 0) ("))
        handle.write(capture.reference_text(top_synth, lambda name: str(top_index[name]),
                                            "module capture_reference_vtsel_top (",
                                            ("vtsel_line", "capture_reference_vtsel_line",
                                             lambda name: args.instances.index(name) * len(line_flops))))

    # Bench setup
    out = ["// Generated by tests/scan_entry_exit/scan_setup.py; do not edit"]
    out.append(f"localparam int CHAINS          = {len(chains)};")
    out.append(f"localparam int FLOPS           = {len(chained)};")
    out.append(f"localparam int REFERENCE_FLOPS = {total};")
    out.append(f"localparam int UNCHAINED       = {len(unchained)};")
    out.append(f"localparam int LONGEST         = {max(len(flops) for _, flops in chains)};")
    out.append(f"localparam int SRAM_PORTS      = {len(srams)};")
    out.append(f"localparam int SRAM_DEPTH      = {SRAM_DEPTH};")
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
    out.append(",\n".join(f"  \"{label}\"" for _, flops in chains for _, label, _ in flops))
    out.append("};")
    out.append("string unchained_name [UNCHAINED + 1] = '{" +
               "".join(f"\"{names[index]}\", " for index in unchained) + "\"\"};")
    out.append("")

    # Each chained flop: state, reset pin and clock edges
    out.append("wire design_state [FLOPS];")
    out.append("wire design_reset [FLOPS];")
    number = 0
    for _, flops in chains:
        for path, _, _ in flops:
            out.append(f"assign design_state[{number}] = {path}.Q;")
            out.append(f"assign design_reset[{number}] = {path}.RESET_B;")
            out.append(f"always @(posedge {path}.CLK) flop_clocked({number});")
            number += 1
    out.append("")

    # SRAM ports: clock with enable, read data in both netlists, arrays
    out.append("string sram_name [SRAM_PORTS] = '{" + ", ".join(f"\"{label}\"" for *_, label in srams) + "};")
    for number, (path, _, clock, enable, _, _, _) in enumerate(srams):
        out.append(f"always @(posedge dut.{path}.{clock}) sram_clocked({number}, dut.{path}.{enable});")
    out.append("")
    out.append("function automatic void read_sram_outputs(output logic [63:0] words [SRAM_PORTS]);")
    for number, (path, read_register, *_rest) in enumerate(srams):
        out.append(f"  words[{number}] = 64'(dut.{path}.{read_register});")
    out.append("endfunction")
    out.append("")
    out.append("function automatic void set_design_sram_outputs(input logic [63:0] words [SRAM_PORTS]);")
    for number, (path, read_register, _, _, _, width, _) in enumerate(srams):
        out.append(f"  dut.{path}.{read_register} = words[{number}][{width - 1}:0];")
    out.append("endfunction")
    out.append("")
    out.append("function automatic void set_reference_sram_outputs(input logic [63:0] words [SRAM_PORTS]);")
    for number, (path, read_register, _, _, _, width, _) in enumerate(srams):
        out.append(f"  reference.{path}.{read_register} = words[{number}][{width - 1}:0];")
    out.append("endfunction")
    out.append("")
    out.append("function automatic void read_sram_arrays(output logic [63:0] words [SRAM_PORTS][SRAM_DEPTH]);")
    for number, (path, _, _, _, array, _, _) in enumerate(srams):
        if array:
            out.append(f"  for (int entry = 0; entry < {array[1]}; entry++)")
            out.append(f"    words[{number}][entry] = 64'(dut.{path}.{array[0]}[entry]);")
    out.append("endfunction")
    out.append("")

    # Clock mux outputs at the top
    out.append("wire [4:0] mux_clock;")
    out.append("string mux_name [5] = '{" + ", ".join(f"\"{mux}\"" for mux in CLOCK_MUXES) + "};")
    for number, mux in enumerate(CLOCK_MUXES):
        out.append(f"assign mux_clock[{number}] = dut.{capture.escaped(mux)}.X;")
    with open(os.path.join(args.out, "scan_setup.svh"), "w") as handle:
        handle.write("\n".join(out) + "\n")

    print(f"scan_setup: {len(chains)} chains, {len(chained)} chained flops matched in {total} reference flops, "
          f"{len(srams)} SRAM ports")
    for index in unchained:
        print(f"scan_setup: reference flop {names[index]} is on no chain")


if __name__ == "__main__":
    main()
