#!/usr/bin/env python3
# ==============================================================================
# metastability.py
# Flip-flop metastable delays by ngspice, for the MTBF fit
# ==============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
SPICEINIT = os.path.join(KIT, "libs.tech", "ngspice", ".spiceinit")
CELL_NETLIST = os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice")

CORNER = "mos_ss"
SUPPLY = 1.08
TEMPERATURE = 125
SLEW = 0.15e-9
WIRE = 2.4e-15
# The second edge is held until the end, since a falling clock would open the
# master again and cut a long resolution short
CLOCK_EDGE = 3e-9
STOP = 8e-9
STEP = "5p"
# At reltol 1e-6 the solver's own error stood for an offset of about 1e-16 s,
# which flattened the delays near the balance point, and at 1e-7 single
# offsets still landed on the wrong side
OPTIONS = "reltol=1e-8 abstol=1e-16 vntol=1e-12 method=gear"

# Offsets from the balance point, in seconds, sampled on both sides
DEPTHS = [10 ** (-k / 2) for k in range(22, 41)]

# Each cell with its scan controls tied off, its load, its clock driver and
# the events it meets: data edges in every synchronizer, and the clear's
# release in the reset synchronizers, which are scan flops
CELLS = {
    "sg13g2_sdfrbpq_1": {
        "edges": ["rise", "fall", "release"],
        "first": "x1 q clk d rb 0 0 vdd 0 sg13g2_sdfrbpq_1",
        "load": "xload q2 clk q vdd 0 0 vdd 0 sg13g2_sdfrbpq_1",
        "clock": "vclk clk 0 pwl({rising})",
    },
    "sg13g2_dfrbpq_1": {
        "edges": ["rise", "fall"],
        "first": "x1 q clk d rb vdd 0 sg13g2_dfrbpq_1",
        "load": "xload q2 clk q vdd vdd 0 sg13g2_dfrbpq_1",
        "clock": "vclk clkn 0 pwl({falling})\nxinv clk clkn vdd 0 sg13g2_inv_1",
    },
}


def clock_wave(rising):
    low, high = (0.0, SUPPLY) if rising else (SUPPLY, 0.0)
    points = [(0.0, low)]
    points += [(1e-9 - SLEW / 2, low), (1e-9 + SLEW / 2, high), (2e-9 - SLEW / 2, high), (2e-9 + SLEW / 2, low)]
    points += [(CLOCK_EDGE - SLEW / 2, low), (CLOCK_EDGE + SLEW / 2, high)]
    return " ".join(f"{t:.6e} {v:g}" for t, v in points)


def deck(cell, edge, offset):
    arrival = CLOCK_EDGE - offset
    ramp = f"{arrival - SLEW / 2:.17e} {{}} {arrival + SLEW / 2:.17e} {{}}"
    if edge == "release":
        data = f"vd d 0 {SUPPLY}\nvrb rb 0 pwl(0 0 {ramp.format(0, SUPPLY)})"
    else:
        before, after = (0.0, SUPPLY) if edge == "rise" else (SUPPLY, 0.0)
        data = f"vd d 0 pwl(0 {before} {ramp.format(before, after)})\nvrb rb 0 {SUPPLY}"
    setup = CELLS[cell]
    clock = setup["clock"].format(rising=clock_wave(True), falling=clock_wave(False))
    return f"""* {cell} metastability, {edge} data, offset {offset:.17e}
.lib cornerMOSlv.lib {CORNER}
.include {CELL_NETLIST}
.temp {TEMPERATURE}
.option {OPTIONS}

vdd vdd 0 {SUPPLY}
{clock}
{data}
{setup["first"]}
{setup["load"]}
cwire q 0 {WIRE:g}
* master latch nodes, apart by half the supply once resolved
bsplit split 0 v=abs(v(x1.net4)-v(x1.net6))

.control
set num_threads=1
tran {STEP} {STOP:g}
meas tran tclk when v(clk)={SUPPLY / 2} rise=2
meas tran tq when v(q)={SUPPLY / 2} cross=last
meas tran tsplit when v(split)={SUPPLY / 2} cross=last
let qend = v(q)[length(v(q)) - 1]
print qend
.endc
.end
"""


def simulate(work, cell, edge, offset, count):
    path = os.path.join(work, f"{cell}_{edge}_{count:03d}.sp")
    with open(path, "w") as handle:
        handle.write(deck(cell, edge, offset))
    env = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    result = subprocess.run(["ngspice", "-b", os.path.basename(path)], cwd=work, env=env,
                            capture_output=True, text=True, timeout=600)
    with open(path[:-3] + ".log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    values = {}
    for name, value in re.findall(r"^(tclk|tq|tsplit|qend)\s*=\s*(\S+)", result.stdout, re.M):
        values[name] = float(value)
    if "tclk" not in values or "qend" not in values:
        raise RuntimeError(f"{path}: no clock edge or final Q in the output")
    return values


def characterize(work, cell, edge):
    count = 0
    new_level = 0.0 if edge == "fall" else SUPPLY

    def run(offset):
        nonlocal count
        count += 1
        values = simulate(work, cell, edge, offset, count)
        values["captured"] = abs(values["qend"] - new_level) < SUPPLY / 4
        return values

    # Balance point
    late, early = -0.5e-9, 1.0e-9
    if run(late)["captured"] or not run(early)["captured"]:
        raise RuntimeError(f"{cell} {edge}: the data edge is not bracketed by {late} and {early} s")
    while early - late > 1e-21:
        middle = (early + late) / 2
        if middle in (early, late):
            break
        if run(middle)["captured"]:
            early = middle
        else:
            late = middle
    balance = (early + late) / 2

    # Delays on both sides
    nominal = run(1.0e-9)
    nominal_delay = nominal["tq"] - nominal["tclk"]
    points = []
    for depth in DEPTHS:
        for side, sign in (("capture", 1), ("miss", -1)):
            values = run(balance + sign * depth)
            point = {"side": side, "depth": depth, "captured": values["captured"]}
            if "tsplit" in values:
                point["split"] = values["tsplit"] - values["tclk"]
            if values["captured"] and "tq" in values:
                point["delay"] = values["tq"] - values["tclk"]
            points.append(point)

    return {"cell": cell, "edge": edge, "balance": balance, "nominal_delay": nominal_delay,
            "points": points, "runs": count}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cells", nargs="+", default=list(CELLS))
    args = parser.parse_args()

    if shutil.which("ngspice") is None:
        sys.exit("metastability: no ngspice on PATH")
    for path in (SPICEINIT, CELL_NETLIST):
        if not os.path.isfile(path):
            sys.exit(f"metastability: missing kit file {path}")
    os.makedirs(args.work, exist_ok=True)
    shutil.copy(SPICEINIT, os.path.join(args.work, ".spiceinit"))

    # One ngspice a thread
    started = time.time()
    jobs = [(cell, edge) for cell in args.cells for edge in CELLS[cell]["edges"]]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(lambda job: characterize(args.work, *job), jobs))

    summary = {
        "corner": {"models": f"cornerMOSlv.lib {CORNER}", "supply": SUPPLY, "temperature": TEMPERATURE},
        "load": f"one D input of the same cell and {WIRE * 1e15:g} fF of wire",
        "slew": SLEW,
        "seconds": round(time.time() - started),
        "results": results,
    }
    with open(args.output, "w") as handle:
        json.dump(summary, handle, indent=1)
    for result in results:
        print(f"{result['cell']:18s} {result['edge']:8s} balance {result['balance']:.6e} s  "
              f"clock-to-Q {result['nominal_delay'] * 1e12:6.1f} ps  {result['runs']} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
